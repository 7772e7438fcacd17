// Behavioural body of the single-port macro models fakeram_256x128, fakeram7_128x64
// and fakeram7_64x256, after the kit's own model and timing view.
// - An edge with ce_in high reads the addressed word, which appears on rd_out
//   after it; with we_in high as well it writes wd_in and reads the old word.
// - After an edge with ce_in low the read data is unknown: the kit's model
//   drives unknown read data there, and its timing view gives a
//   clock-to-read-data arc and no hold of the read data.
// - An unknown enable or address makes unknown what it could reach: the read
//   data for an unknown ce_in, we_in or addr_in, and the whole array for an
//   unknown we_in, or an unknown addr_in of a write, while ce_in is not known low.
// - A two-state simulator turns an unknown value into a fixed one, often zero,
//   that can equal the word read, so there the unknown read data is the last
//   word read, inverted.
// No setting turns the unknown read data off.
//
// With unknown pins the model is not the kit's in every case:
// - ce_in high and we_in unknown: the kit's model returns the stored word and
//   makes the array unknown; ours makes the read data unknown too.
// - ce_in unknown: the kit's model gives unknown read data and keeps the array;
//   ours makes the whole array unknown as well unless we_in is known low.
// - ce_in high, we_in low and addr_in unknown: the kit's model makes the whole
//   array unknown; ours keeps it, so here ours is the less pessimistic.
// The kit's model also ORs wd_in into the stored word on a write, where ours
// replaces the word.
module fakeram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  logic [BITS-1:0] memory [0:WORDS-1];
  logic [BITS-1:0] read_word;
  logic            unknown_bit;
  bit              four_state;

  initial begin
    unknown_bit = 1'bx;
    four_state = $isunknown(unknown_bit);
  end

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      read_word <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      read_word <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b0) begin
      rd_out <= four_state ? 'x : ~read_word;
    end else begin
      // enable, write enable or address unknown
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < WORDS; word++) begin
          memory[word] <= 'x;
        end
      end
    end
  end

endmodule
