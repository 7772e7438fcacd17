// Header input. Beats land in the port register and, when a refill holds the
// header-buffer port, move on to a second beat register, so two beats can wait
// ahead of the buffer. The registered hdr_ready counts a beat that may arrive at
// the coming edge and is high only when both can still be held. Each header
// takes the lowest free slot, and its slot, sequence number and length join the
// start queue when its last beat is written.
module prs_engine_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,

  // port
  input  logic         offered,
  input  logic         taken,
  input  logic [511:0] hdr_data,
  input  logic         hdr_sop,
  input  logic         hdr_eop,
  input  logic [5:0]   hdr_empty,
  input  logic [5:0]   hdr_seq,
  output logic         hdr_ready,

  // header buffer reads, which go before writes
  input  logic         read_valid,
  input  logic [6:0]   read_line,
  output logic [255:0] read_even,
  output logic [255:0] read_odd,

  // start queue
  input  logic         start_pop,
  output logic         start_valid,
  output logic [3:0]   start_slot,
  output logic [5:0]   start_seq,
  output logic [7:0]   start_last_byte,

  // slots
  input  logic         release_valid,
  input  logic [3:0]   release_slot,
  output logic         slots_held,
  output logic         beats_held
);

  localparam int BEAT_BITS = 526;

  // port and second beat register
  logic [BEAT_BITS-1:0] port_beat;
  logic [BEAT_BITS-1:0] held_beat;
  logic                 port_clk;
  logic                 held_clk;
  logic                 port_kept;
  logic                 held_full;
  logic                 port_full;
  logic                 move;

  prs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (hdr_ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= {hdr_seq, hdr_empty, hdr_eop, hdr_sop, hdr_data};
  end

  prs_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (move || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_beat <= port_beat;
  end

  // oldest beat first
  logic [BEAT_BITS-1:0] head;
  logic [511:0]         head_data;
  logic                 head_sop;
  logic                 head_eop;
  logic [5:0]           head_empty;
  logic [5:0]           head_seq;
  logic                 beat_valid;
  logic                 leave;

  assign port_full = taken || port_kept;
  assign beat_valid = port_full || held_full;
  assign head = held_full ? held_beat : port_beat;
  assign {head_seq, head_empty, head_eop, head_sop, head_data} = head;
  assign leave = beat_valid && !read_valid;

  // A beat left in the port register must move on before the next one lands.
  logic port_remains;
  logic held_remains;

  assign port_remains = port_full && !(leave && !held_full);
  assign held_remains = held_full && !leave;
  assign move = port_remains && hdr_ready;

  // ready
  logic [1:0] held_after;
  logic       wanted;

  assign held_after = 2'(held_remains) + 2'(port_remains);
  assign wanted = offered || slots_held || beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_kept <= 1'b0;
      held_full <= 1'b0;
      hdr_ready <= 1'b0;
    end else begin
      port_kept <= port_remains && !hdr_ready;
      held_full <= held_remains || move;
      hdr_ready <= accept && wanted && held_after + 2'(hdr_ready) <= 2'd1;
    end
  end

  // framing and slots
  logic        open;
  logic [3:0]  current_slot;
  logic [5:0]  current_seq;
  logic [2:0]  beat_count;
  logic [15:0] free;
  logic [3:0]  free_slot;
  logic        opens;
  logic        framed;
  logic [2:0]  beat_index;
  logic [3:0]  write_slot;
  logic [5:0]  write_seq;
  logic        buffer_write;
  logic        closes;
  logic [7:0]  last_byte;

  always_comb begin
    free_slot = '0;
    for (int slot = 15; slot >= 0; slot--) begin
      if (free[slot]) begin
        free_slot = 4'(slot);
      end
    end
  end

  assign opens = !open && head_sop;
  assign framed = open || head_sop;
  assign beat_index = open ? beat_count : 3'd0;
  assign write_slot = open ? current_slot : free_slot;
  assign write_seq = open ? current_seq : head_seq;
  assign buffer_write = leave && framed && !beat_index[2];
  assign closes = leave && framed && head_eop;

  // Beats past the fourth are not written, and the header is then 256 bytes.
  assign last_byte = beat_index[2] ? 8'hff : {beat_index[1:0], 6'h3f} - {2'b00, head_empty};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      beat_count <= '0;
      free <= '1;
    end else begin
      if (leave && opens) begin
        free[free_slot] <= 1'b0;
      end
      if (release_valid) begin
        free[release_slot] <= 1'b1;
      end

      if (leave && framed) begin
        open <= !head_eop;
        beat_count <= beat_index[2] ? beat_index : beat_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leave && opens) begin
      current_slot <= free_slot;
      current_seq <= head_seq;
    end
  end

  assign slots_held = !(&free);
  assign beats_held = beat_valid;

  // start queue, a cycle after the last beat is written
  logic        queued;
  logic [17:0] queued_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
    end else begin
      queued <= closes;
    end
  end

  always_ff @(posedge clk) begin
    queued_header <= {write_slot, write_seq, last_byte};
  end

  // The start queue has an entry for every slot, so its fill level is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  prs_engine_queue #(
    .DEPTH (16),
    .WIDTH (18)
  ) u_start_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queued),
    .push_data  (queued_header),
    .pop        (start_pop),
    .head_valid (start_valid),
    .head_data  ({start_slot, start_seq, start_last_byte}),
    .count      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // header buffer, even and odd 32-byte lines
  logic [5:0] even_row;
  logic [5:0] odd_row;
  logic [5:0] write_row;

  assign even_row = read_line[6:1] + 6'(read_line[0]);
  assign odd_row = read_line[6:1];
  assign write_row = {write_slot, beat_index[1:0]};

  prs_sram_64x256 u_even_lines (
    .clk        (clk),
    .enable     (read_valid || buffer_write),
    .write      (buffer_write),
    .address    (read_valid ? even_row : write_row),
    .write_data (head_data[255:0]),
    .read_data  (read_even)
  );

  prs_sram_64x256 u_odd_lines (
    .clk        (clk),
    .enable     (read_valid || buffer_write),
    .write      (buffer_write),
    .address    (read_valid ? odd_row : write_row),
    .write_data (head_data[511:256]),
    .read_data  (read_odd)
  );

endmodule
