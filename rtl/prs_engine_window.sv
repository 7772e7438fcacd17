// One context's circular window, a clock gate for each 16-byte piece
module prs_engine_window #(
  parameter int PIECES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [PIECES-1:0]     write,
  input  logic [PIECES*128-1:0] data,
  output logic [PIECES*128-1:0] window
);

  for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
    logic piece_clk;

    prs_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[piece] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (piece_clk)
    );

    logic [127:0] bytes;

    always_ff @(posedge piece_clk) begin
      bytes <= data[piece*128 +: 128];
    end

    assign window[piece*128 +: 128] = bytes;
  end

endmodule
