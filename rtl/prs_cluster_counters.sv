// Event counters read by the AXI slave
module prs_cluster_counters (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             header_opened,
  input  logic             phv_delivered,
  input  logic             phv_error,
  input  logic             beat_dropped,

  output logic [3:0][31:0] counts
);

  logic [3:0] events;

  assign events = {beat_dropped, phv_error, phv_delivered, header_opened};

  // One gated counter per event
  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    prs_clock_gate u_gate (
      .clk         (clk),
      .enable      (events[index] | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_n) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counts[index] = count_q;
  end

endmodule
