// Stage four of the state loop. The action word of one state is checked in the
// specification's order and turned into what stage five needs first: whether
// the packet goes on, the window refill, and the distances of the next key and
// of each bank's field from the cursor. Stage five places them in the window
// and builds the masks and the record's new fields from them.
module prs_engine_decode #(
  parameter int WINDOW_BYTES = 48
) (
  // Bits 31:21 and each extraction's spare bits are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        action,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                hit,
  input  logic                active,
  input  logic [3:0]          cursor_byte,
  input  logic [3:0]          count,
  input  logic [15:0]         written,

  // terms prepared in stage three
  input  logic [7:0]          headroom,
  input  logic [7:0]          key_headroom,
  input  logic signed [5:0]   ahead,
  input  logic signed [5:0]   remaining,

  output logic                proceed,
  output logic                extract,
  output logic [3:0]          code,
  output logic [7:0]          next_state,
  output logic [5:0]          shift,
  output logic [15:0]         wrote,

  output logic                refill,
  output logic signed [5:0]   refill_span,
  output logic [6:0]          key_distance,

  output logic [3:0]          bank_write,
  output logic [7:0]          bank_word,
  output logic [27:0]         bank_reach,
  output logic [11:0]         bank_position,
  output logic [11:0]         bank_size,
  output logic [3:0]          bank_first
);

  localparam int REACH = WINDOW_BYTES - 15;

  localparam logic [3:0] CODE_NONE = 4'd0;
  localparam logic [3:0] CODE_NO_MATCH = 4'd1;
  localparam logic [3:0] CODE_STATE_LIMIT = 4'd2;
  localparam logic [3:0] CODE_PAST_HEADER = 4'd3;
  localparam logic [3:0] CODE_OUTSIDE_WINDOW = 4'd4;
  localparam logic [3:0] CODE_BANK_CONFLICT = 4'd5;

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

  // field checks
  logic [6:0] field_span [4];
  logic [3:0] field_outside;
  logic [3:0] field_past;

  for (genvar field = 0; field < 4; field++) begin : g_check
    assign field_span[field] = 7'(field_offset[field]) + 7'(field_size[field]);
    assign field_outside[field] = field_valid[field] && field_span[field] >= 7'(REACH);
    assign field_past[field] = field_valid[field] && 8'(field_span[field]) > headroom;
  end

  // next key checks
  logic       key_outside;
  logic       key_past;

  assign key_distance = 7'(shift) + 7'(lookahead);
  assign key_outside = !end_flag && key_distance >= 7'(REACH - 3);
  assign key_past = !end_flag && 8'(key_distance) > key_headroom;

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
    end else if (past) begin
      code = CODE_PAST_HEADER;
    end else if (outside) begin
      code = CODE_OUTSIDE_WINDOW;
    end else if (!end_flag && last_state) begin
      code = CODE_STATE_LIMIT;
    end else begin
      code = CODE_NONE;
    end
  end

  assign extract = active && hit && !conflict && !outside && !past;
  assign proceed = extract && !end_flag && !last_state;

  // Refill. The window always holds its pieces up to top - 1, and once the
  // header reaches past the window the next piece to load is top itself, so
  // only the count of pieces to load depends on the shift. It is worked out
  // for every piece carry of the shift and picked by the carry.
  localparam int CARRIES = 5;

  logic [2:0]        shift_carry;
  logic signed [5:0] carry_span [CARRIES];

  assign shift_carry = 3'((7'(cursor_byte) + 7'(shift)) >> 4);

  for (genvar carry = 0; carry < CARRIES; carry++) begin : g_carry
    logic signed [5:0] reach_span;

    assign reach_span = ahead + $signed(6'(carry));
    assign carry_span[carry] = reach_span < remaining ? reach_span : remaining;
  end

  always_comb begin
    refill_span = carry_span[0];
    for (int carry = 1; carry < CARRIES; carry++) begin
      if (shift_carry == 3'(carry)) begin
        refill_span = carry_span[carry];
      end
    end
  end

  assign refill = proceed && refill_span >= 6'sd0;

  // Each field's reach is the distance from the cursor to the header byte
  // that would land in word byte 0.
  logic [6:0] field_reach [4];
  logic [3:0] field_bank [4];

  for (genvar field = 0; field < 4; field++) begin : g_extract
    assign field_reach[field] = 7'(field_offset[field]) + 7'(field_size[field]) + 7'(field_byte[field]);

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

  // one write a bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = 1'b0;
      bank_word[2*bank +: 2] = '0;
      bank_reach[7*bank +: 7] = '0;
      bank_position[3*bank +: 3] = '0;
      bank_size[3*bank +: 3] = '0;
      bank_first[bank] = 1'b0;
      for (int field = 0; field < 4; field++) begin
        if (field_bank[field][bank]) begin
          bank_write[bank] = extract;
          bank_word[2*bank +: 2] = bank_word[2*bank +: 2] | field_word[field][3:2];
          bank_reach[7*bank +: 7] = bank_reach[7*bank +: 7] | field_reach[field];
          bank_position[3*bank +: 3] = bank_position[3*bank +: 3] | field_byte[field];
          bank_size[3*bank +: 3] = bank_size[3*bank +: 3] | field_size[field];
          bank_first[bank] = bank_first[bank] | !written[field_word[field]];
        end
      end
    end
  end

endmodule
