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

  logic [3:0] events_q;

  // The events come late from the header and PHV ports at the two ends of
  // the spine, so they are registered before they open the counters' clock
  // gates, and every count follows its event a cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events_q <= 4'd0;
    end else begin
      events_q <= {beat_dropped, phv_error, phv_delivered, header_opened};
    end
  end

  // One gated counter per event
  // Each counter adds in two halves, the upper one carrying when the lower
  // one is all ones, because a 32-bit carry chain does not fit the cycle.
  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;
    logic        carry;

    prs_clock_gate u_gate (
      .clk         (clk),
      .enable      (events_q[index] | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    assign carry = &count_q[15:0];

    always_ff @(posedge counter_clk) begin
      if (!reset_n) begin
        count_q <= 32'd0;
      end else begin
        count_q[15:0] <= count_q[15:0] + 16'd1;
        count_q[31:16] <= carry ? count_q[31:16] + 16'd1 : count_q[31:16];
      end
    end

    assign counts[index] = count_q;
  end

endmodule
