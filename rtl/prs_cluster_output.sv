// PHV output register with a skid stage
//
// The output register drives the east edge, and phv_ready only enables it.
// A PHV that arrives while the output is held goes into the skid register,
// and the reorder buffer is told to wait by the registered skid flag, so
// phv_ready never reaches the register file reads.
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
  output logic          delivered_error
);

  logic          output_valid_q;
  logic [1023:0] output_data_q;
  logic [11:0]   output_status_q;
  logic          skid_valid_q;
  logic [1023:0] skid_data_q;
  logic [11:0]   skid_status_q;

  logic          take;
  logic          output_open;
  logic          move;
  logic          output_load;
  logic          skid_load;
  logic          output_clk;
  logic          skid_clk;

  always_comb begin
    take = output_valid_q & phv_ready;
    output_open = !output_valid_q | take;
    move = read_valid & !skid_valid_q;
    output_load = output_open & (skid_valid_q | move);
    skid_load = move & !output_open;
  end

  // Stage flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      output_valid_q <= (output_valid_q & !take) | skid_valid_q | move;
      skid_valid_q <= !output_open & (skid_valid_q | move);
    end
  end

  // Output register
  prs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data_q <= skid_valid_q ? skid_data_q : read_data;
    output_status_q <= skid_valid_q ? skid_status_q : read_status;
  end

  // Skid register
  prs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= read_data;
    skid_status_q <= read_status;
  end

  assign read_ready = !skid_valid_q;
  assign phv_valid = output_valid_q;
  assign phv_data = output_data_q;
  assign phv_status = output_status_q;
  assign delivered = take;
  assign delivered_error = take & (output_status_q[11:8] != 4'd0);

endmodule
