// Stage four of the state loop. The action word of one state is checked in the
// specification's order and turned into the next cursor, the next key's place in
// the window, the window refill and one write for each PHV bank. It is all
// combinational, and the context ring registers it for stage five.
module prs_engine_decode #(
  parameter int WINDOW_BYTES = 48,
  localparam int PIECES = WINDOW_BYTES / 16
) (
  // Bits 31:21 and each extraction's spare bits are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        action,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                hit,
  input  logic                active,
  input  logic [7:0]          cursor,
  input  logic [7:0]          last_byte,
  input  logic [4:0]          top,
  input  logic [3:0]          count,
  input  logic [15:0]         written,

  output logic                proceed,
  output logic [3:0]          code,
  output logic [7:0]          next_state,
  output logic [7:0]          next_cursor,
  output logic [4:0]          next_top,
  output logic [15:0]         next_written,

  output logic [PIECES-1:0]   key_piece,
  output logic [3:0]          key_byte,
  output logic [3:0]          key_keep,

  output logic                refill,
  output logic [2:0]          refill_line,
  output logic [PIECES-1:0]   fill_write,
  output logic [2*PIECES-1:0] fill_source,

  output logic [3:0]          bank_write,
  output logic [7:0]          bank_word,
  output logic [4*PIECES-1:0] bank_piece,
  output logic [15:0]         bank_byte,
  output logic [31:0]         bank_keep,
  output logic [31:0]         bank_mask
);

  localparam int REACH = WINDOW_BYTES - 15;

  localparam logic [3:0] CODE_NONE = 4'd0;
  localparam logic [3:0] CODE_NO_MATCH = 4'd1;
  localparam logic [3:0] CODE_STATE_LIMIT = 4'd2;
  localparam logic [3:0] CODE_PAST_HEADER = 4'd3;
  localparam logic [3:0] CODE_OUTSIDE_WINDOW = 4'd4;
  localparam logic [3:0] CODE_BANK_CONFLICT = 4'd5;

  logic [5:0] shift;
  logic [5:0] lookahead;
  logic       end_flag;

  assign next_state = action[7:0];
  assign shift = action[13:8];
  assign lookahead = action[19:14];
  assign end_flag = action[20];

  // extraction fields
  logic [5:0] field_offset [4];
  logic [2:0] field_size [4];
  logic [3:0] field_word [4];
  logic [2:0] field_byte [4];
  logic [3:0] field_valid;

  for (genvar field = 0; field < 4; field++) begin : g_field
    assign field_offset[field] = action[32+24*field +: 6];
    assign field_size[field] = action[40+24*field +: 3];
    assign field_word[field] = action[44+24*field +: 4];
    assign field_byte[field] = action[48+24*field +: 3];
    assign field_valid[field] = action[55+24*field];
  end

  // field positions
  logic [6:0] field_span [4];
  logic [8:0] field_last [4];
  logic [8:0] field_base [4];
  logic [9:0] field_start [4];
  logic [3:0] field_outside;
  logic [3:0] field_past;

  for (genvar field = 0; field < 4; field++) begin : g_position
    assign field_span[field] = 7'(field_offset[field]) + 7'(field_size[field]);
    assign field_last[field] = 9'(cursor) + 9'(field_span[field]);
    assign field_base[field] = field_last[field] + 9'(field_byte[field]);
    assign field_start[field] = 10'(field_base[field]) + 10'(WINDOW_BYTES - 7);
    assign field_outside[field] = field_valid[field] && field_span[field] >= 7'(REACH);
    assign field_past[field] = field_valid[field] && field_last[field][8];
  end

  // next key position
  logic [6:0] key_distance;
  logic [8:0] moved;
  logic [8:0] key_position;
  logic       key_outside;
  logic       key_past;

  assign key_distance = 7'(shift) + 7'(lookahead);
  assign moved = 9'(cursor) + 9'(shift);
  assign key_position = moved + 9'(lookahead);
  assign key_outside = !end_flag && key_distance >= 7'(REACH - 3);
  assign key_past = !end_flag && key_position >= 9'd253;

  // checks in order
  logic conflict;
  logic outside;
  logic past;
  logic last_state;

  always_comb begin
    conflict = 1'b0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (field_valid[first] && field_valid[second] && field_word[first][1:0] == field_word[second][1:0]) begin
          conflict = 1'b1;
        end
      end
    end
  end

  assign outside = (|field_outside) || key_outside;
  assign past = (|field_past) || key_past;
  assign last_state = count == 4'd15;

  always_comb begin
    if (!hit) begin
      code = CODE_NO_MATCH;
    end else if (conflict) begin
      code = CODE_BANK_CONFLICT;
    end else if (outside) begin
      code = CODE_OUTSIDE_WINDOW;
    end else if (past) begin
      code = CODE_PAST_HEADER;
    end else if (!end_flag && last_state) begin
      code = CODE_STATE_LIMIT;
    end else begin
      code = CODE_NONE;
    end
  end

  logic extract;

  assign extract = active && hit && !conflict && !outside && !past;
  assign proceed = extract && !end_flag && !last_state;
  assign next_cursor = moved[7:0];

  // refill of the pieces that the moved cursor needs
  logic [4:0] want_last;
  logic [4:0] header_last;
  logic [4:0] fill_first;
  logic [4:0] fill_last;

  assign want_last = 5'(moved[7:4]) + 5'(PIECES - 1);
  assign header_last = 5'(last_byte[7:4]);
  assign fill_last = want_last < header_last ? want_last : header_last;
  assign fill_first = top > 5'(moved[7:4]) ? top : 5'(moved[7:4]);
  assign refill = proceed && fill_first <= fill_last;
  assign refill_line = fill_first[3:1];
  assign next_top = refill ? fill_last + 5'd1 : top;

  logic [4:0] first_slot;

  assign first_slot = fill_first % 5'(PIECES);

  for (genvar slot = 0; slot < PIECES; slot++) begin : g_fill
    logic [4:0] slot_piece;

    assign slot_piece = fill_first + (5'(slot + PIECES) - first_slot) % 5'(PIECES);
    assign fill_write[slot] = refill && slot_piece <= fill_last;
    assign fill_source[2*slot +: 2] = slot_piece[1:0];
  end

  // next key in the window
  for (genvar slot = 0; slot < PIECES; slot++) begin : g_key_piece
    assign key_piece[slot] = key_position[8:4] % 5'(PIECES) == 5'(slot);
  end

  assign key_byte = key_position[3:0];

  for (genvar index = 0; index < 4; index++) begin : g_key_keep
    assign key_keep[index] = key_position + 9'(index) <= 9'(last_byte);
  end

  // extraction bytes, masks and banks
  logic [PIECES-1:0] field_piece [4];
  logic [7:0]        field_keep [4];
  logic [7:0]        field_mask [4];
  logic [3:0]        field_bank [4];
  logic [15:0]       wrote;

  for (genvar field = 0; field < 4; field++) begin : g_extract
    logic signed [9:0] beyond;
    logic [7:0]        run;
    logic [7:0]        covered;
    logic [7:0]        present;

    for (genvar slot = 0; slot < PIECES; slot++) begin : g_piece
      assign field_piece[field][slot] = field_start[field][9:4] % 6'(PIECES) == 6'(slot);
    end

    // Word byte j takes header byte base - j, which reads as zero at or past the
    // header's length, so j must exceed base - length.
    assign beyond = $signed(10'(field_base[field])) - $signed(10'(last_byte));

    for (genvar position = 0; position < 8; position++) begin : g_byte
      assign present[position] = beyond <= $signed(10'(position));
    end

    // the field's bytes in the word, cut at byte 7
    assign run = 8'hff >> (3'd7 - field_size[field]);
    assign covered = run << field_byte[field];

    assign field_keep[field] = covered & present;
    assign field_mask[field] = written[field_word[field]] ? covered : 8'hff;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign field_bank[field][bank] = field_valid[field] && field_word[field][1:0] == 2'(bank);
    end
  end

  always_comb begin
    wrote = '0;
    for (int field = 0; field < 4; field++) begin
      if (field_valid[field]) begin
        wrote[field_word[field]] = 1'b1;
      end
    end
  end

  assign next_written = extract ? written | wrote : written;

  // one write a bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = 1'b0;
      bank_word[2*bank +: 2] = '0;
      bank_piece[PIECES*bank +: PIECES] = '0;
      bank_byte[4*bank +: 4] = '0;
      bank_keep[8*bank +: 8] = '0;
      bank_mask[8*bank +: 8] = '0;
      for (int field = 0; field < 4; field++) begin
        if (field_bank[field][bank]) begin
          bank_write[bank] = extract;
          bank_word[2*bank +: 2] = bank_word[2*bank +: 2] | field_word[field][3:2];
          bank_piece[PIECES*bank +: PIECES] = bank_piece[PIECES*bank +: PIECES] | field_piece[field];
          bank_byte[4*bank +: 4] = bank_byte[4*bank +: 4] | field_start[field][3:0];
          bank_keep[8*bank +: 8] = bank_keep[8*bank +: 8] | field_keep[field];
          bank_mask[8*bank +: 8] = bank_mask[8*bank +: 8] | field_mask[field];
        end
      end
    end
  end

endmodule
