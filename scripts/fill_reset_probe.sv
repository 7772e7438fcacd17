// Engine-port checks of the cluster testbench's fill_reset cases
`timescale 1ns/1ps

// First beats at one engine against the engine and row that the bench expects
module fill_reset_probe_engine #(
  parameter int    ENGINE = 0,
  parameter string NAME = "sw"
) (
  input logic       hdr_valid,
  input logic       hdr_ready,
  input logic       hdr_sop,
  input logic [5:0] hdr_seq,
  input logic [7:0] hdr_row
);

  localparam string NAMES [4] = '{"sw", "nw", "se", "ne"};

  int taken = 0;
  int wrong = 0;

  // The first wrong header of each engine fails the run, and the rest are counted.
  always @(prs_cluster_tb.clk_sample) begin
    int    expected;
    string text;
    if (hdr_valid === 1'b1 && hdr_ready === 1'b1 && hdr_sop === 1'b1) begin
      expected = prs_cluster_tb.probe_engine_of[hdr_seq];
      if (expected >= 0) begin
        taken++;
        text = "";
        if (expected != ENGINE) begin
          text = $sformatf("which the dispatch order gives to engine %s", NAMES[expected]);
        end else if (hdr_row !== prs_cluster_tb.probe_row_of[hdr_seq]) begin
          text = $sformatf("which opened at the input with row %0d", prs_cluster_tb.probe_row_of[hdr_seq]);
        end
        if (text != "") begin
          wrong++;
          if (wrong == 1) begin
            prs_cluster_tb.fail($sformatf("fill_reset probe %s: engine %s took row %0d (sequence number %0d), %s",
                                          prs_cluster_tb.probe_label, NAME, hdr_row, hdr_seq, text));
          end
        end
      end
    end
  end

endmodule

module fill_reset_probe;

  localparam int FIRST_TO_LAST_ROW = 255;
  localparam int READY_CYCLES = 260;

  fill_reset_probe_engine #(.ENGINE(0), .NAME("sw")) u_sw (
    .hdr_valid (prs_cluster_tb.dut.u_engine_sw.hdr_valid),
    .hdr_ready (prs_cluster_tb.dut.u_engine_sw.hdr_ready),
    .hdr_sop   (prs_cluster_tb.dut.u_engine_sw.hdr_sop),
    .hdr_seq   (prs_cluster_tb.dut.u_engine_sw.hdr_seq),
    .hdr_row   (prs_cluster_tb.dut.u_engine_sw.hdr_data[7:0])
  );

  fill_reset_probe_engine #(.ENGINE(1), .NAME("nw")) u_nw (
    .hdr_valid (prs_cluster_tb.dut.u_engine_nw.hdr_valid),
    .hdr_ready (prs_cluster_tb.dut.u_engine_nw.hdr_ready),
    .hdr_sop   (prs_cluster_tb.dut.u_engine_nw.hdr_sop),
    .hdr_seq   (prs_cluster_tb.dut.u_engine_nw.hdr_seq),
    .hdr_row   (prs_cluster_tb.dut.u_engine_nw.hdr_data[7:0])
  );

  fill_reset_probe_engine #(.ENGINE(2), .NAME("se")) u_se (
    .hdr_valid (prs_cluster_tb.dut.u_engine_se.hdr_valid),
    .hdr_ready (prs_cluster_tb.dut.u_engine_se.hdr_ready),
    .hdr_sop   (prs_cluster_tb.dut.u_engine_se.hdr_sop),
    .hdr_seq   (prs_cluster_tb.dut.u_engine_se.hdr_seq),
    .hdr_row   (prs_cluster_tb.dut.u_engine_se.hdr_data[7:0])
  );

  fill_reset_probe_engine #(.ENGINE(3), .NAME("ne")) u_ne (
    .hdr_valid (prs_cluster_tb.dut.u_engine_ne.hdr_valid),
    .hdr_ready (prs_cluster_tb.dut.u_engine_ne.hdr_ready),
    .hdr_sop   (prs_cluster_tb.dut.u_engine_ne.hdr_sop),
    .hdr_seq   (prs_cluster_tb.dut.u_engine_ne.hdr_seq),
    .hdr_row   (prs_cluster_tb.dut.u_engine_ne.hdr_data[7:0])
  );

  // Fill ready at engine sw, from the first cycle of tbl_valid to tbl_ready
  wire       sw_rst_n = prs_cluster_tb.dut.u_engine_sw.rst_n;
  wire       sw_valid = prs_cluster_tb.dut.u_engine_sw.tbl_valid;
  wire       sw_ready = prs_cluster_tb.dut.u_engine_sw.tbl_ready;
  wire [2:0] sw_select = prs_cluster_tb.dut.u_engine_sw.tbl_select;
  wire [7:0] sw_address = prs_cluster_tb.dut.u_engine_sw.tbl_addr;
  wire       sw_busy = prs_cluster_tb.dut.u_engine_sw.busy;

  bit     waiting = 0;
  bit     judged = 0;
  longint from;
  int     fills = 0;
  int     outside = 0;
  int     fastest = 0;
  int     slowest = 0;

  // The first fill outside the bound fails the run, and the rest are counted.
  always @(prs_cluster_tb.clk_sample) begin
    int latency;
    if (sw_rst_n !== 1'b1) begin
      waiting = 0;
    end else begin
      if (sw_valid === 1'b1 && !waiting) begin
        waiting = 1;
        from = prs_cluster_tb.cycle;
        judged = sw_busy === 1'b0 && sw_select === 3'd6 && sw_address[2:0] <= 3'd4;
      end
      if (waiting && sw_ready === 1'b1) begin
        waiting = 0;
        latency = int'(prs_cluster_tb.cycle - from);
        if (judged) begin
          fills++;
          fastest = (fills == 1 || latency < fastest) ? latency : fastest;
          slowest = latency > slowest ? latency : slowest;
          $display("fill_reset probe: engine sw, idle, raised tbl_ready for a fill of slice table %0d %0d %s",
                   sw_address[2:0], latency, "cycles after tbl_valid");

          // The last row is written 255 cycles after the first, which cannot come before
          // tbl_valid.
          if (latency <= FIRST_TO_LAST_ROW || latency > READY_CYCLES) begin
            outside++;
            if (outside == 1) begin
              prs_cluster_tb.fail($sformatf("fill_reset probe: engine sw, idle, raised tbl_ready for a fill %0d %s %0d to %0d",
                                            latency, "cycles after tbl_valid, expected", FIRST_TO_LAST_ROW + 1,
                                            READY_CYCLES));
            end
          end
        end
      end
    end
  end

  // Reported after the bench's verdict, so a check that saw nothing ends the run failed.
  final begin
    int taken;
    int wrong;
    taken = u_sw.taken + u_nw.taken + u_se.taken + u_ne.taken;
    wrong = u_sw.wrong + u_nw.wrong + u_se.wrong + u_ne.wrong;
    $display("fill_reset probe: %0d of %0d probe headers seen at the engines (sw %0d, nw %0d, se %0d, ne %0d), %0d %s",
             taken, prs_cluster_tb.probe_opened, u_sw.taken, u_nw.taken, u_se.taken, u_ne.taken, wrong,
             "of them at another engine or with another row than the bench expects");
    $display("fill_reset probe: %0d fills at idle engine sw, ready after %0d to %0d cycles, %0d outside %0d to %0d",
             fills, fastest, slowest, outside, FIRST_TO_LAST_ROW + 1, READY_CYCLES);
    if (taken == 0 || taken != prs_cluster_tb.probe_opened) begin
      $display("BENCH FAIL fill_reset probe: %0d probe headers seen at the engines, the bench opened %0d", taken,
               prs_cluster_tb.probe_opened);
    end
    if (wrong > 0) begin
      $display("BENCH FAIL fill_reset probe: %0d probe headers not at the engine or with the row %s", wrong,
               "that the bench expects");
    end
    if (fills == 0 || outside > 0) begin
      $display("BENCH FAIL fill_reset probe: %0d of %0d fills at idle engine sw outside %0d to %0d cycles", outside,
               fills, FIRST_TO_LAST_ROW + 1, READY_CYCLES);
    end
  end

endmodule
