// The five contexts and the close of the state loop. Each context's record
// moves one stage a cycle round a ring of five, while its window stays in place
// and is picked by the phase. Stage five reads the next key and the four
// extractions from the window, moves the cursor, issues the window refill and
// either sends the record round again, retires it to the done queue, or hands
// the context to the next queued packet, whose first key comes from its own
// header-buffer read in the following cycle.
module prs_engine_context #(
  parameter int WINDOW_BYTES = 48,
  localparam int PIECES = WINDOW_BYTES / 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // stage four
  input  logic [127:0]  action,
  input  logic          hit,

  // stages one to three
  output logic          lookup_first,
  output logic          lookup_second,
  output logic          lookup_third,
  output logic [7:0]    key_state,
  output logic [31:0]   key_bytes,
  output logic          key_from_header,
  output logic [3:1]    key_keep,
  output logic [4:0]    slice_write,

  // header buffer
  output logic          read_valid,
  output logic [6:0]    read_line,
  input  logic [255:0]  read_even,
  input  logic [255:0]  read_odd,

  // start queue
  input  logic          start_valid,
  input  logic [3:0]    start_slot,
  input  logic [5:0]    start_seq,
  input  logic [7:0]    start_last_byte,
  output logic          start_pop,

  // table commands
  input  logic          pending_slice,
  input  logic          pending_action,
  input  logic          fill_waiting,
  input  logic          fill_active,
  input  logic [7:0]    fill_row,
  input  logic [2:0]    command_table,
  input  logic [7:0]    command_address,
  output logic          slice_claimed,
  output logic          contexts_idle,

  // PHV banks and done queue
  input  logic [2:0]    done_count,
  output logic [3:0]    bank_write,
  output logic [23:0]   bank_address,
  output logic [255:0]  bank_data,
  output logic [31:0]   bank_mask,
  output logic          done_valid,
  output logic [3:0]    done_slot,
  output logic [5:0]    done_seq,
  output logic [11:0]   done_status,
  output logic [15:0]   done_written
);

  localparam int DONE_DEPTH = 4;

  typedef struct packed {
    logic [3:0]  slot;
    logic [5:0]  seq;
    logic [7:0]  last_byte;
    logic [7:0]  cursor;
    logic [4:0]  top;
    logic [3:0]  count;
    logic [15:0] written;
    logic [7:0]  state;
    logic [3:0]  code;
  } record_t;

  typedef struct packed {
    logic                proceed;
    logic                extract;
    logic [3:0]          code;
    logic [7:0]          next_state;
    logic [5:0]          shift;
    logic [15:0]         wrote;
    logic                refill;
    logic signed [5:0]   refill_span;
    logic [6:0]          key_distance;
    logic [3:0]          bank_write;
    logic [7:0]          bank_word;
    logic [27:0]         bank_reach;
    logic [11:0]         bank_position;
    logic [11:0]         bank_size;
    logic [3:0]          bank_first;
    logic signed [9:0]   beyond;
    logic [3:0]          origin_byte;
    logic [PIECES-1:0]   origin_piece;
    logic [PIECES-1:0]   cursor_piece;
    logic [2*PIECES-1:0] distance;
    logic [2*PIECES-1:0] source;
  } decision_t;

  // ring of records
  record_t ring [1:5];
  logic    ring_active [1:5];
  logic    ring_parked [1:5];

  assign lookup_first = ring_active[1];
  assign lookup_second = ring_active[2];
  assign lookup_third = ring_active[3];
  assign contexts_idle = !(ring_active[1] || ring_active[2] || ring_active[3] || ring_active[4] || ring_active[5]);

  // phase, as the context in stage one
  logic [4:0] context_first;
  logic [4:0] context_last;

  assign context_last = {context_first[3:0], context_first[4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_first <= 5'b00001;
    end else begin
      context_first <= context_last;
    end
  end

  // stage three, the record's own terms for stage four
  typedef struct packed {
    logic signed [9:0]   beyond;
    logic [7:0]          headroom;
    logic [7:0]          key_headroom;
    logic [3:0]          origin_byte;
    logic [PIECES-1:0]   origin_piece;
    logic [PIECES-1:0]   cursor_piece;
    logic signed [5:0]   ahead;
    logic signed [5:0]   remaining;
    logic [2*PIECES-1:0] distance;
    logic [2*PIECES-1:0] source;
  } prepared_t;

  prepared_t prepare_out;
  prepared_t prepared;

  prs_engine_prepare #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_prepare (
    .cursor       (ring[3].cursor),
    .last_byte    (ring[3].last_byte),
    .top          (ring[3].top),
    .beyond       (prepare_out.beyond),
    .headroom     (prepare_out.headroom),
    .key_headroom (prepare_out.key_headroom),
    .origin_byte  (prepare_out.origin_byte),
    .origin_piece (prepare_out.origin_piece),
    .cursor_piece (prepare_out.cursor_piece),
    .ahead        (prepare_out.ahead),
    .remaining    (prepare_out.remaining),
    .distance     (prepare_out.distance),
    .source       (prepare_out.source)
  );

  always_ff @(posedge clk) begin
    prepared <= prepare_out;
  end

  // stage four
  decision_t decode_out;
  decision_t decision;

  prs_engine_decode #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_decode (
    .action        (action),
    .hit           (hit),
    .active        (ring_active[4]),
    .cursor_byte   (ring[4].cursor[3:0]),
    .count         (ring[4].count),
    .written       (ring[4].written),
    .headroom      (prepared.headroom),
    .key_headroom  (prepared.key_headroom),
    .ahead         (prepared.ahead),
    .remaining     (prepared.remaining),
    .proceed       (decode_out.proceed),
    .extract       (decode_out.extract),
    .code          (decode_out.code),
    .next_state    (decode_out.next_state),
    .shift         (decode_out.shift),
    .wrote         (decode_out.wrote),
    .refill        (decode_out.refill),
    .refill_span   (decode_out.refill_span),
    .key_distance  (decode_out.key_distance),
    .bank_write    (decode_out.bank_write),
    .bank_word     (decode_out.bank_word),
    .bank_reach    (decode_out.bank_reach),
    .bank_position (decode_out.bank_position),
    .bank_size     (decode_out.bank_size),
    .bank_first    (decode_out.bank_first)
  );

  // record terms that stage five needs too
  assign decode_out.beyond = prepared.beyond;
  assign decode_out.origin_byte = prepared.origin_byte;
  assign decode_out.origin_piece = prepared.origin_piece;
  assign decode_out.cursor_piece = prepared.cursor_piece;
  assign decode_out.distance = prepared.distance;
  assign decode_out.source = prepared.source;

  always_ff @(posedge clk) begin
    decision <= decode_out;
  end

  // stage five decisions
  logic finish;
  logic room;
  logic proceed;
  logic park;
  logic retire;
  logic hold_start;
  logic may_start;
  logic start;
  logic slice_claim;

  // A packet whose PHV finds the done queue full stays parked in its context.
  assign room = 4'(done_count) + 4'(done_valid) < 4'(DONE_DEPTH);
  assign proceed = ring_active[5] && decision.proceed;
  assign finish = (ring_active[5] && !decision.proceed) || ring_parked[5];
  assign retire = finish && room;
  assign park = finish && !room;

  // A row write takes the next stage that no context looks up in, so one
  // packet start is held back for it. A parked context looks nothing up. An
  // action write needs that stage to reach stage two, and waits for one
  // already on its way if there is one.
  assign hold_start = pending_slice || (pending_action && ring_active[1] && ring_active[2])
                   || fill_waiting || fill_active;
  assign may_start = !proceed && start_valid && !hold_start;
  assign start = may_start && !park;
  assign slice_claim = !proceed && pending_slice;
  assign start_pop = start;
  assign slice_claimed = slice_claim;

  // windows
  logic [PIECES-1:0]     fill_write_first;
  logic [2*PIECES-1:0]   fill_source_first;
  logic [PIECES*128-1:0] fill_data;
  logic [PIECES*128-1:0] window [5];
  logic [PIECES*128-1:0] window_last;

  for (genvar slot = 0; slot < PIECES; slot++) begin : g_fill
    logic [1:0] source;

    assign source = fill_source_first[2*slot +: 2];

    // A 64-byte read holds pieces 4m to 4m+3, of which the even line gives the
    // first two and the odd line the last two.
    always_comb begin
      case (source)
        2'd0: fill_data[128*slot +: 128] = read_even[127:0];
        2'd1: fill_data[128*slot +: 128] = read_even[255:128];
        2'd2: fill_data[128*slot +: 128] = read_odd[127:0];
        default: fill_data[128*slot +: 128] = read_odd[255:128];
      endcase
    end
  end

  for (genvar context_index = 0; context_index < 5; context_index++) begin : g_window
    prs_engine_window #(
      .PIECES (PIECES)
    ) u_window (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (fill_write_first & {PIECES{context_first[context_index]}}),
      .data    (fill_data),
      .window  (window[context_index])
    );
  end

  // The window of the context in stage four is picked a cycle early, so that
  // stage five reads its bytes from a register.
  logic [4:0]            context_fourth;
  logic [PIECES*128-1:0] window_fourth;

  assign context_fourth = {context_first[2:0], context_first[4:3]};

  always_comb begin
    window_fourth = '0;
    for (int context_index = 0; context_index < 5; context_index++) begin
      window_fourth = window_fourth | ({PIECES*128{context_fourth[context_index]}} & window[context_index]);
    end
  end

  always_ff @(posedge clk) begin
    window_last <= window_fourth;
  end

  // next key
  logic [PIECES-1:0] key_piece;
  logic [3:0]        key_byte;
  logic [31:0]       key_window;
  logic [31:0]       key_next;
  logic signed [9:0] key_beyond;

  prs_engine_position #(
    .PIECES        (PIECES),
    .DISTANCE_BITS (7)
  ) u_key_position (
    .base_piece  (decision.cursor_piece),
    .base_byte   (ring[5].cursor[3:0]),
    .distance    (decision.key_distance),
    .piece       (key_piece),
    .byte_offset (key_byte)
  );

  prs_engine_reader #(
    .PIECES (PIECES),
    .BYTES  (4)
  ) u_key_reader (
    .window (window_last),
    .piece  (key_piece),
    .offset (key_byte),
    .data   (key_window)
  );

  // key bytes past the header's last byte read as zero
  assign key_beyond = $signed(10'(decision.key_distance)) + decision.beyond;

  for (genvar index = 0; index < 4; index++) begin : g_key
    logic keep;

    assign keep = key_beyond <= -$signed(10'(index));
    assign key_next[8*index +: 8] = key_window[8*index +: 8] & {8{keep}};
  end

  // extractions, one for each bank
  logic [255:0] extract_next;
  logic [31:0]  mask_next;

  for (genvar bank = 0; bank < 4; bank++) begin : g_extract
    logic [PIECES-1:0] field_piece;
    logic [3:0]        field_byte;
    logic [63:0]       field_window;
    logic signed [9:0] field_beyond;
    logic [7:0]        run;
    logic [7:0]        covered;
    logic [7:0]        keep;

    // The reader starts seven bytes below the byte that lands in word byte 0.
    prs_engine_position #(
      .PIECES        (PIECES),
      .DISTANCE_BITS (7)
    ) u_position (
      .base_piece  (decision.origin_piece),
      .base_byte   (decision.origin_byte),
      .distance    (decision.bank_reach[7*bank +: 7]),
      .piece       (field_piece),
      .byte_offset (field_byte)
    );

    // The field covers word bytes BYTE to BYTE+SIZE, cut at byte 7, and word
    // byte j reads as zero when its header byte lies past the last one.
    assign run = 8'hff >> (3'd7 - decision.bank_size[3*bank +: 3]);
    assign covered = run << decision.bank_position[3*bank +: 3];

    assign field_beyond = $signed(10'(decision.bank_reach[7*bank +: 7])) + decision.beyond;

    for (genvar position = 0; position < 8; position++) begin : g_keep
      assign keep[position] = covered[position] && field_beyond <= $signed(10'(position));
    end

    assign mask_next[8*bank +: 8] = decision.bank_first[bank] ? 8'hff : covered;

    prs_engine_reader #(
      .PIECES (PIECES),
      .BYTES  (8)
    ) u_reader (
      .window (window_last),
      .piece  (field_piece),
      .offset (field_byte),
      .data   (field_window)
    );

    // The reader returns the eight header bytes that end at word byte 0, so the
    // word is the reader's output in reverse byte order.
    for (genvar position = 0; position < 8; position++) begin : g_byte
      assign extract_next[64*bank + 8*position +: 8] = field_window[8*(7-position) +: 8]
                                                     & {8{keep[position]}};
    end
  end

  // new packet
  logic [PIECES-1:0]   start_pieces;
  logic [2*PIECES-1:0] start_sources;
  logic [4:0]          start_top;
  logic [3:1]          start_keep;

  for (genvar slot = 0; slot < PIECES; slot++) begin : g_start
    if (slot == 0) begin : g_first
      assign start_pieces[slot] = 1'b1;
    end else begin : g_later
      assign start_pieces[slot] = start_last_byte[7:4] >= 4'(slot);
    end
    assign start_sources[2*slot +: 2] = 2'(slot);
  end

  assign start_top = start_last_byte[7:4] < 4'(PIECES) ? 5'(start_last_byte[7:4]) + 5'd1 : 5'(PIECES);

  for (genvar index = 1; index < 4; index++) begin : g_start_keep
    assign start_keep[index] = start_last_byte >= 8'(index);
  end

  // The header-buffer port is claimed before the done queue's room is known,
  // so a parked context may cost the port a cycle with an unused read.
  assign read_valid = may_start || (proceed && decision.refill);
  assign read_line = may_start ? {start_slot, 3'd0} : {ring[5].slot, ring[5].top[3:1]};

  // Slot s of the window takes the piece that lies its distance past top.
  logic [PIECES-1:0] fill_write;

  for (genvar slot = 0; slot < PIECES; slot++) begin : g_fill_write
    assign fill_write[slot] = proceed && decision.refill_span >= $signed(6'(decision.distance[2*slot +: 2]));
  end

  // key register and table writes
  logic [7:0] table_row;

  assign table_row = fill_active ? fill_row : command_address;

  always_ff @(posedge clk) begin
    if (start) begin
      key_state <= 8'd0;
    end else if (proceed) begin
      key_state <= decision.next_state;
    end else begin
      key_state <= table_row;
    end

    if (proceed) begin
      key_bytes <= key_next;
    end else begin
      key_bytes <= {4{table_row}};
    end

    key_from_header <= start;
    key_keep <= start_keep;

    if (start) begin
      fill_source_first <= start_sources;
    end else begin
      fill_source_first <= decision.source;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_write <= '0;
      fill_write_first <= '0;
    end else begin
      for (int slice = 0; slice < 5; slice++) begin
        slice_write[slice] <= (slice_claim || fill_active) && command_table == 3'(slice);
      end

      if (start) begin
        fill_write_first <= start_pieces;
      end else begin
        fill_write_first <= fill_write;
      end
    end
  end

  // record fields that the state changes
  logic [4:0]  next_top;
  logic [15:0] next_written;

  assign next_top = decision.refill ? ring[5].top + 5'(decision.refill_span) + 5'd1 : ring[5].top;
  assign next_written = decision.extract ? ring[5].written | decision.wrote : ring[5].written;

  // ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        ring_active[stage] <= 1'b0;
        ring_parked[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 2; stage <= 5; stage++) begin
        ring_active[stage] <= ring_active[stage-1];
        ring_parked[stage] <= ring_parked[stage-1];
      end
      ring_active[1] <= start || proceed;
      ring_parked[1] <= park;
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= 5; stage++) begin
      ring[stage] <= ring[stage-1];
    end

    ring[1] <= ring[5];
    if (start) begin
      ring[1].slot <= start_slot;
      ring[1].seq <= start_seq;
      ring[1].last_byte <= start_last_byte;
      ring[1].cursor <= 8'd0;
      ring[1].top <= start_top;
      ring[1].count <= 4'd0;
      ring[1].written <= '0;
      ring[1].state <= 8'd0;
    end else if (proceed) begin
      ring[1].cursor <= ring[5].cursor + 8'(decision.shift);
      ring[1].top <= next_top;
      ring[1].count <= ring[5].count + 4'd1;
      ring[1].written <= next_written;
      ring[1].state <= decision.next_state;
    end else if (ring_active[5]) begin
      ring[1].code <= decision.code;
      ring[1].written <= next_written;
    end
  end

  // bank writes and retired packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= '0;
      done_valid <= 1'b0;
    end else begin
      bank_write <= decision.bank_write & {4{ring_active[5]}};
      done_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_address[6*bank +: 6] <= {ring[5].slot, decision.bank_word[2*bank +: 2]};
    end
    bank_data <= extract_next;
    bank_mask <= mask_next;

    done_slot <= ring[5].slot;
    done_seq <= ring[5].seq;
    if (ring_parked[5]) begin
      done_status <= {ring[5].code, ring[5].state};
      done_written <= ring[5].written;
    end else begin
      done_status <= {decision.code, ring[5].state};
      done_written <= next_written;
    end
  end

endmodule
