// Behavioural model of the single-port macro fakeram7_64x256, with the behaviour of
// the kit's own model and timing view.
// - An edge with ce_in high reads the addressed word, which appears on rd_out
//   after it; with we_in high as well it writes wd_in and reads the old word.
// - After an edge with ce_in low the read data is unknown: the kit's model
//   drives unknown read data there, and its timing view gives a
//   clock-to-read-data arc and no hold of the read data.
// - An unknown enable or address makes unknown what it could reach: the read
//   data for an unknown ce_in or addr_in, and the whole array for an unknown
//   we_in, or an unknown addr_in of a write, while ce_in is not known low.
// - A two-state simulator turns an unknown value into a fixed one, often zero,
//   that can equal the word read, so there the unknown read data is the last
//   word read, inverted.
// No setting turns the unknown read data off.
module fakeram7_64x256 (
  input  logic               clk,
  input  logic               ce_in,
  input  logic               we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];
  logic [255:0] read_word;
  logic         unknown_bit;
  bit           four_state;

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
        for (int word = 0; word <= 63; word++) begin
          memory[word] <= 'x;
        end
      end
    end
  end

endmodule
