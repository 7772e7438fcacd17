// PHV output register
//
// The output register drives the east edge, and phv_ready only opens its
// clock gate, lets the reorder buffer move on and counts the delivery. The
// reorder buffer keeps the next PHV at its register file outputs, reading it
// again while the output is held, so no separate skid register is needed.
module prs_cluster_output (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  input  logic          read_valid,
  output logic          read_ready,
  input  logic [1023:0] read_data,
  input  logic [11:0]   read_status,

  output logic          phv_valid,
  input  logic          phv_ready,
  output logic [1023:0] phv_data,
  output logic [11:0]   phv_status,

  output logic          delivered,
  output logic          delivered_error,
  output logic [6:0]    delivered_count
);

  logic          output_valid_q;
  logic [1023:0] output_data_q;
  logic [11:0]   output_status_q;
  logic          take;
  logic          load;
  logic          output_clk;
  logic [6:0]    delivered_count_q;

  always_comb begin
    take = output_valid_q & phv_ready;
    read_ready = !output_valid_q | phv_ready;
    load = read_valid & read_ready;
  end

  // The FIFO's count of delivered headers is kept here, where phv_ready
  // arrives, and crosses the spine as a register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid_q <= 1'b0;
      delivered_count_q <= 7'd0;
    end else begin
      output_valid_q <= load | (output_valid_q & !take);
      delivered_count_q <= take ? delivered_count_q + 7'd1 : delivered_count_q;
    end
  end

  // Output register
  // The clock gate opens while a PHV waits, and load, which follows phv_ready
  // late in the cycle, only selects the new PHV. A gate that waited for load
  // stands some 130 ps ahead of the registers in the clock tree and wants its
  // enable 100 ps before that.
  prs_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load) begin
      output_data_q <= read_data;
    end
  end

  // The status is cleared in reset so that phv_status is never unknown.
  always_ff @(posedge output_clk) begin
    if (!reset_n) begin
      output_status_q <= 12'd0;
    end else if (load) begin
      output_status_q <= read_status;
    end
  end

  assign phv_valid = output_valid_q;
  assign phv_data = output_data_q;
  assign phv_status = output_status_q;
  assign delivered = take;
  assign delivered_error = take & (output_status_q[11:8] != 4'd0);
  assign delivered_count = delivered_count_q;

endmodule
