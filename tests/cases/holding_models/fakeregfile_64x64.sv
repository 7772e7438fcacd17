// Former holding model of fakeregfile_64x64 (read data held while not enabled), kept as a bad input
// Behavioural model of the two-port register file fakeregfile_64x64.
// A write changes only the bits that its mask selects, and a read of the
// word being written on the same edge returns the old word.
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

  // Unknown read data as in the kit's model, since the macro's timing view promises no hold
  string pattern;
  string name;
  logic  unknown_bit;
  bit    read_unknown;
  bit    four_state;

  initial begin
    name = $sformatf("%m");
    read_unknown = 1'b0;
    if ($value$plusargs("regfile_read_unknown=%s", pattern)) begin
      for (int start = 0; start + pattern.len() <= name.len(); start++) begin
        if (name.substr(start, start + pattern.len() - 1) == pattern) begin
          read_unknown = 1'b1;
        end
      end
    end
    unknown_bit = 1'bx;
    four_state = $isunknown(unknown_bit);
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      read_word <= memory[raddr_in];
    end else if (read_unknown) begin
      // A two-state simulator turns 'x into a fixed value, often zero, that can
      // equal the word read, so there the last word read is driven inverted.
      rdata_out <= four_state ? 'x : ~read_word;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
