// Former holding model of fakeram_256x128 (read data held while not enabled), kept as a bad input
// Behavioural model of the single-port macro fakeram_256x128.
// A read returns the stored word on the next edge, and a write cycle reads the old word.
// The output holds while the macro is not enabled.
module fakeram_256x128 (
  input  logic               clk,
  input  logic               ce_in,
  input  logic               we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
