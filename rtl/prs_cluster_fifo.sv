// Input FIFO with header framing
//
// Beats that pass the framing rules are written into eight register files,
// one 64-bit slice each, with the last-beat flag and the empty count in flops
// beside them. A header is closed in the FIFO at its fourth beat, so later
// beats up to the end of packet are dropped. The oldest beat is read again in
// every cycle until dispatch takes it, and only then is its entry freed.
module prs_cluster_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [511:0] hdr_data,
  input  logic         hdr_sop,
  input  logic         hdr_eop,
  input  logic [5:0]   hdr_empty,

  input  logic [6:0]   delivered_count,
  output logic         opened,
  output logic         dropped,
  output logic [6:0]   outstanding,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic         beat_last,
  output logic [5:0]   beat_empty
);

  localparam int DEPTH = 64;

  logic             header_open_q;
  logic             header_full_q;
  logic [1:0]       beat_index_q;
  logic             accept;
  logic             write;
  logic             write_last;
  logic [5:0]       write_empty;

  logic [5:0]       write_pointer_q;
  logic [5:0]       read_pointer_q;
  logic [5:0]       next_pointer_q;
  logic [6:0]       count_q;
  logic [6:0]       count_next;
  logic [6:0]       opened_count_q;
  logic [6:0]       opened_count_next;
  logic [6:0]       outstanding_count;
  logic             count_full;
  logic             outstanding_full;
  logic             consume;
  logic             read_enable;
  logic [5:0]       read_address;

  logic [DEPTH-1:0] last_q;
  logic [5:0]       empty_q [DEPTH];
  logic             beat_valid_q;

  // Framing
  always_comb begin
    accept = hdr_valid & hdr_ready;
    write = accept & (header_open_q ? !header_full_q : hdr_sop);
    opened = accept & !header_open_q & hdr_sop;
    dropped = accept & !write;
    write_last = hdr_eop | (beat_index_q == 2'd3);
    write_empty = hdr_eop ? hdr_empty : 6'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_open_q <= 1'b0;
      header_full_q <= 1'b0;
      beat_index_q <= 2'd0;
    end else if (accept & (header_open_q | hdr_sop)) begin
      header_open_q <= !hdr_eop;
      header_full_q <= !hdr_eop & (header_full_q | (beat_index_q == 2'd3));
      beat_index_q <= hdr_eop ? 2'd0 : beat_index_q + 2'd1;
    end
  end

  // Occupancy and ready
  // Opened and delivered headers are counted apart, the second in the output
  // stage beside phv_ready, so that no path runs from that pin to hdr_ready in
  // one cycle. hdr_ready sees a delivery one cycle late, which only holds it
  // low a cycle longer when 64 headers are outstanding.
  // hdr_valid arrives late from the west edge, so the counts and the full
  // tests are prepared from registers and the accepted beat only selects
  // among them, with no adder after it.
  // The register files are not trusted to hold their read data, so the read
  // is repeated while the beat waits. An entry written at this edge is not
  // read until the next one.
  // beat_ready comes late from the engines' hdr_ready pins across the spine,
  // so it selects between two registered read pointers.
  always_comb begin
    consume = beat_valid_q & beat_ready;
    read_enable = consume ? (count_q > 7'd1) : (count_q != 7'd0);
    read_address = consume ? next_pointer_q : read_pointer_q;
    if (write == consume) begin
      count_next = count_q;
    end else if (write) begin
      count_next = count_q + 7'd1;
    end else begin
      count_next = count_q - 7'd1;
    end
    opened_count_next = opened ? opened_count_q + 7'd1 : opened_count_q;
    outstanding_count = opened_count_q - delivered_count;
    count_full = ((count_q == 7'(DEPTH)) & (write == consume)) |
                 ((count_q == 7'(DEPTH - 1)) & write & !consume);
    outstanding_full = ((outstanding_count == 7'd64) & !opened) |
                       ((outstanding_count == 7'd63) & opened);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 6'd0;
      read_pointer_q <= 6'd0;
      next_pointer_q <= 6'd1;
      count_q <= 7'd0;
      opened_count_q <= 7'd0;
      hdr_ready <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write ? write_pointer_q + 6'd1 : write_pointer_q;
      read_pointer_q <= read_address;
      next_pointer_q <= consume ? next_pointer_q + 6'd1 : next_pointer_q;
      count_q <= count_next;
      opened_count_q <= opened_count_next;
      hdr_ready <= !count_full & !outstanding_full;
      beat_valid_q <= read_enable;
    end
  end

  // Beat storage
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    prs_regfile_64x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (beat_data[64*slice +: 64]),
      .write_enable  (write),
      .write_address (write_pointer_q),
      .write_data    (hdr_data[64*slice +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Sideband flops, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       entry_clk;
    logic       last_entry_q;
    logic [5:0] empty_entry_q;

    prs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_pointer_q == 6'(entry))) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      last_entry_q <= write_last;
      empty_entry_q <= write_empty;
    end

    assign last_q[entry] = last_entry_q;
    assign empty_q[entry] = empty_entry_q;
  end

  // Sideband of the waiting beat
  // The sideband flops hold still until the beat is taken, so they are read
  // at the read pointer directly, and beat_ready never reaches their select.
  assign beat_last = last_q[read_pointer_q];
  assign beat_empty = empty_q[read_pointer_q];

  assign outstanding = outstanding_count;
  assign beat_valid = beat_valid_q;

endmodule
