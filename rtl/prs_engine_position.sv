// Window piece and byte of a position given as a distance from a known one
module prs_engine_position #(
  parameter int PIECES = 3,
  parameter int DISTANCE_BITS = 7
) (
  input  logic [PIECES-1:0]        base_piece,
  input  logic [3:0]               base_byte,
  input  logic [DISTANCE_BITS-1:0] distance,
  output logic [PIECES-1:0]        piece,
  output logic [3:0]               byte_offset
);

  localparam int SUM_BITS = DISTANCE_BITS + 1;
  localparam int CARRIES = 1 << (SUM_BITS - 4);

  logic [SUM_BITS-1:0] sum;

  assign sum = SUM_BITS'(base_byte) + SUM_BITS'(distance);
  assign byte_offset = sum[3:0];

  // the base piece turned on by the carry into the piece index
  always_comb begin
    piece = '0;
    for (int carry = 0; carry < CARRIES; carry++) begin
      if (sum[SUM_BITS-1:4] == (SUM_BITS - 4)'(carry)) begin
        for (int slot = 0; slot < PIECES; slot++) begin
          piece[(slot + carry) % PIECES] = base_piece[slot];
        end
      end
    end
  end

endmodule
