// Behavioural model of the two-port register file fakeregfile_64x64, with the
// behaviour of the kit's own model and timing view.
// - An edge of rclk with ren_in high reads the addressed word, which appears on
//   rdata_out after it; a read of the word written on the same edge returns
//   the old word.
// - After an edge of rclk with ren_in low the read data is unknown: the kit's
//   model drives unknown read data there, and its timing view gives a
//   clock-to-read-data arc and no hold of the read data.
// - An edge of wclk with wen_in high changes only the bits that wmask_in
//   selects.
// - An unknown enable or address makes unknown what it could reach: the read
//   data for an unknown ren_in or raddr_in, and the whole array for an unknown
//   wen_in, or an unknown waddr_in while wen_in is not known low.
// - A two-state simulator turns an unknown value into a fixed one, often zero,
//   that can equal the word read, so there the unknown read data is the last
//   word read, inverted.
// No setting turns the unknown read data off.
// The kit's Verilog of this macro has the single-port pins of its SRAM models,
// not the two ports of its timing view, so this model takes the timing view's
// pins and treats unknown pins as fakeram_model.sv does, each port on its own.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:63];
  logic [63:0] read_word;
  logic        unknown_bit;
  bit          four_state;

  initial begin
    unknown_bit = 1'bx;
    four_state = $isunknown(unknown_bit);
  end

  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= memory[raddr_in];
      read_word <= memory[raddr_in];
    end else if (ren_in === 1'b0) begin
      rdata_out <= four_state ? 'x : ~read_word;
    end else begin
      // read enable or read address unknown
      rdata_out <= 'x;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      // write enable or write address unknown
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
