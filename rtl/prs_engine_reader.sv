// Consecutive bytes of a circular window, from a one-hot piece and a byte offset
module prs_engine_reader #(
  parameter int PIECES = 3,
  parameter int BYTES = 8
) (
  input  logic [PIECES*128-1:0] window,
  input  logic [PIECES-1:0]     piece,
  input  logic [3:0]            offset,
  output logic [BYTES*8-1:0]    data
);

  localparam int TAIL_BITS = (BYTES - 1) * 8;

  logic [127:0]             low;
  logic [TAIL_BITS-1:0]     high;
  logic [128+TAIL_BITS-1:0] span;
  logic [64+TAIL_BITS-1:0]  shifted_eight;
  logic [32+TAIL_BITS-1:0]  shifted_four;
  logic [16+TAIL_BITS-1:0]  shifted_two;

  // the addressed piece and the start of the one after it
  always_comb begin
    low = '0;
    high = '0;
    for (int index = 0; index < PIECES; index++) begin
      low = low | ({128{piece[index]}} & window[index*128 +: 128]);
      high = high | ({(BYTES-1)*8{piece[index]}} & window[((index + 1) % PIECES)*128 +: (BYTES-1)*8]);
    end
  end

  // byte shift, narrowing at each step
  assign span = {high, low};
  assign shifted_eight = offset[3] ? span[128+TAIL_BITS-1:64] : span[64+TAIL_BITS-1:0];
  assign shifted_four = offset[2] ? shifted_eight[64+TAIL_BITS-1:32] : shifted_eight[32+TAIL_BITS-1:0];
  assign shifted_two = offset[1] ? shifted_four[32+TAIL_BITS-1:16] : shifted_four[16+TAIL_BITS-1:0];
  assign data = offset[0] ? shifted_two[16+TAIL_BITS-1:8] : shifted_two[8+TAIL_BITS-1:0];

endmodule
