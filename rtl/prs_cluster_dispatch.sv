// Header dispatch
//
// Each header leaving the input FIFO gets the next sequence number and goes,
// beat after beat, to one engine. A first beat goes to the next engine after
// the one that took the previous header, in the order sw, nw, se, ne, that
// has a free slot by our own count. Beats wait in the west copy of the beat
// bus (sw, nw) or the east copy (se, ne) until the engine takes them.
module prs_cluster_dispatch (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [511:0]      beat_data,
  input  logic              beat_last,
  input  logic [5:0]        beat_empty,

  input  logic [3:0]        phv_done,

  output logic [3:0]        engine_valid,
  input  logic [3:0]        engine_ready,
  output logic [1:0][511:0] side_data,
  output logic [1:0]        side_sop,
  output logic [1:0]        side_eop,
  output logic [1:0][5:0]   side_empty,
  output logic [1:0][5:0]   side_seq
);

  localparam logic [4:0] SLOTS = 5'd16;

  logic [3:0][4:0]   slots_q;
  logic [1:0]        engine_q;
  logic              header_q;
  logic [5:0]        sequence_q;
  logic [3:0]        engine_valid_q;

  logic [3:0]        transfer;
  logic [3:0]        first_transfer;
  logic [3:0]        available;
  logic [1:0]        side_busy;
  logic              found;
  logic [1:0]        chosen;
  logic [1:0]        candidate;
  logic [1:0]        target;
  logic [3:0]        target_select;
  logic [1:0]        side_load;

  // Engine pins
  always_comb begin
    transfer = engine_valid_q & engine_ready;
    for (int engine = 0; engine < 4; engine++) begin
      first_transfer[engine] = transfer[engine] & side_sop[engine / 2];
    end
    for (int side = 0; side < 2; side++) begin
      side_busy[side] = |(engine_valid_q[2*side +: 2] & ~engine_ready[2*side +: 2]);
    end
  end

  // Engine choice
  // A first beat still waiting in a copy has its slot counted already.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      available[engine] = slots_q[engine] > {4'd0, engine_valid_q[engine] & side_sop[engine / 2]};
    end
    found = 1'b0;
    chosen = engine_q;
    for (int step = 1; step <= 4; step++) begin
      candidate = engine_q + 2'(step);
      if (!found & available[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
    target = header_q ? engine_q : chosen;
    beat_ready = beat_valid & (header_q | found) & !side_busy[target[1]];
    target_select = (4'd1 << target) & {4{beat_ready}};
    side_load[0] = beat_ready & !target[1];
    side_load[1] = beat_ready & target[1];
  end

  // Header state and slot counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_valid_q <= 4'd0;
      engine_q <= 2'd3;
      header_q <= 1'b0;
      sequence_q <= 6'd0;
      slots_q <= {4{SLOTS}};
    end else begin
      engine_valid_q <= (engine_valid_q & ~transfer) | target_select;
      if (beat_ready) begin
        engine_q <= target;
        header_q <= !beat_last;
        sequence_q <= sequence_q + {5'd0, beat_last};
      end
      for (int engine = 0; engine < 4; engine++) begin
        slots_q[engine] <= slots_q[engine] + {4'd0, phv_done[engine]} - {4'd0, first_transfer[engine]};
      end
    end
  end

  // West and east copies of the beat bus
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic         side_clk;
    logic [511:0] data_q;
    logic         sop_q;
    logic         eop_q;
    logic [5:0]   empty_q;
    logic [5:0]   seq_q;

    prs_clock_gate u_gate (
      .clk         (clk),
      .enable      (side_load[side] | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      data_q <= beat_data;
      sop_q <= !header_q;
      eop_q <= beat_last;
      empty_q <= beat_empty;
      seq_q <= sequence_q;
    end

    assign side_data[side] = data_q;
    assign side_sop[side] = sop_q;
    assign side_eop[side] = eop_q;
    assign side_empty[side] = empty_q;
    assign side_seq[side] = seq_q;
  end

  assign engine_valid = engine_valid_q;

endmodule
