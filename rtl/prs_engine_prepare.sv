// Stage three terms of a context's record that stage four combines with the action word
module prs_engine_prepare #(
  parameter int WINDOW_BYTES = 48,
  localparam int PIECES = WINDOW_BYTES / 16
) (
  input  logic [7:0]          cursor,
  input  logic [7:0]          last_byte,
  input  logic [4:0]          top,

  output logic signed [9:0]   beyond,
  output logic [7:0]          headroom,
  output logic [7:0]          key_headroom,
  output logic [3:0]          origin_byte,
  output logic [PIECES-1:0]   origin_piece,
  output logic [PIECES-1:0]   cursor_piece,
  output logic signed [5:0]   ahead,
  output logic signed [5:0]   remaining,
  output logic [2*PIECES-1:0] distance,
  output logic [2*PIECES-1:0] source
);

  // how far the cursor lies past the header's last byte, negative inside it
  assign beyond = $signed(10'(cursor)) - $signed(10'(last_byte));
  assign headroom = 8'd255 - cursor;
  assign key_headroom = 8'd252 - cursor;

  // An extraction's reader starts seven bytes below the cursor plus its reach.
  logic [8:0] origin;

  assign origin = 9'(cursor) + 9'(WINDOW_BYTES - 7);
  assign origin_byte = origin[3:0];

  for (genvar slot = 0; slot < PIECES; slot++) begin : g_piece
    assign origin_piece[slot] = origin[8:4] % 5'(PIECES) == 5'(slot);
    assign cursor_piece[slot] = cursor[7:4] % 4'(PIECES) == 4'(slot);
  end

  // Pieces still to load: up to the window's end (ahead, before the shift's
  // carry) and up to the header's end (remaining), counted from top.
  logic [2:0] top_slot;

  assign ahead = $signed(6'(cursor[7:4])) + $signed(6'(PIECES - 1)) - $signed(6'(top));
  assign remaining = $signed(6'(last_byte[7:4])) - $signed(6'(top));
  assign top_slot = 3'(top % 5'(PIECES));

  // slot s takes the piece that is (s - top) mod PIECES past top
  for (genvar slot = 0; slot < PIECES; slot++) begin : g_slot
    logic [1:0] slot_distance;

    assign slot_distance = 2'((3'(slot + PIECES) - top_slot) % 3'(PIECES));
    assign distance[2*slot +: 2] = slot_distance;
    assign source[2*slot +: 2] = top[1:0] + slot_distance;
  end

endmodule
