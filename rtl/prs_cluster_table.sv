// Table command, core clock side
//
// The AXI slave flips the request toggle when it takes a TBL_CMD write. When
// we see the toggle we copy the command into our own registers, offer it to
// the four engines at once and return the acknowledge toggle once each engine
// has taken it. A core reset ends the command and flags it aborted. An AXI
// reset returns both toggles to zero while a command already copied runs on.
module prs_cluster_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         axi_reset_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic [2:0]   command_select,
  input  logic [7:0]   command_address,
  input  logic [127:0] command_data,
  output logic         acknowledge,
  output logic         aborted,

  output logic [3:0]   tbl_valid,
  input  logic [3:0]   tbl_ready,
  output logic [2:0]   tbl_select,
  output logic [7:0]   tbl_addr,
  output logic [127:0] tbl_data
);

  logic         seen_q;
  logic         acknowledge_q;
  logic         aborted_q;
  logic [3:0]   pending_q;
  logic [3:0]   remaining;
  logic         start;
  logic         table_clk;
  logic [2:0]   select_q;
  logic [7:0]   address_q;
  logic [127:0] data_q;

  always_comb begin
    start = reset_n & axi_reset_n & (request != seen_q) & (pending_q == 4'd0);
    remaining = pending_q & ~tbl_ready;
  end

  // Engines still to take the command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= 4'd0;
    end else if (start) begin
      pending_q <= 4'hf;
    end else begin
      pending_q <= remaining;
    end
  end

  // Toggle handshake
  // In a core reset the toggles follow the request, so any command in
  // flight ends at once and is reported aborted.
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      seen_q <= 1'b0;
      acknowledge_q <= 1'b0;
      aborted_q <= 1'b0;
    end else if (!reset_n) begin
      seen_q <= request;
      acknowledge_q <= request;
      aborted_q <= aborted_q | (request != acknowledge_q);
    end else if (start) begin
      seen_q <= request;
      aborted_q <= 1'b0;
    end else if ((pending_q != 4'd0) & (remaining == 4'd0)) begin
      acknowledge_q <= seen_q;
    end
  end

  // Command copy
  prs_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    select_q <= command_select;
    address_q <= command_address;
    data_q <= command_data;
  end

  assign acknowledge = acknowledge_q;
  assign aborted = aborted_q;
  assign tbl_valid = pending_q;
  assign tbl_select = select_q;
  assign tbl_addr = address_q;
  assign tbl_data = data_q;

endmodule
