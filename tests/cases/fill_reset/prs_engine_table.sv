// The engine's table unit that takes a fill at its start, kept as a bad input
// Table commands. The port registers hold an offered command while it waits
// for a free loop stage: a row write is taken in the cycle in which its table
// is written, and a fill is taken when every context has ended and then writes
// one row a cycle while no packet starts. The sender holds the command until
// the transfer, so the port registers serve as the pending register.
module prs_engine_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,

  // port
  input  logic         offered,
  input  logic         fresh,
  input  logic [2:0]   tbl_select,
  input  logic [7:0]   tbl_addr,
  input  logic [127:0] tbl_data,
  output logic         tbl_ready,

  // loop
  input  logic         slice_claimed,
  input  logic         action_claimed,
  input  logic         contexts_idle,
  output logic         pending_slice,
  output logic         pending_action,
  output logic         fill_waiting,
  output logic         fill_active,
  output logic [7:0]   fill_row,
  output logic [2:0]   command_table,
  output logic [7:0]   command_address,
  output logic [127:0] command_data,
  output logic         holding
);

  localparam logic [2:0] SELECT_ACTION = 3'd5;
  localparam logic [2:0] SELECT_FILL = 3'd6;
  localparam logic [2:0] SELECT_NONE = 3'd7;

  // port registers, held while a command is in hand
  logic       port_clk;
  logic [2:0] command_select;

  assign holding = pending_slice || pending_action || fill_waiting || fill_active;

  prs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (!holding || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    command_select <= tbl_select;
    command_address <= tbl_addr;
    command_data <= tbl_data;
  end

  assign command_table = command_select == SELECT_FILL ? command_address[2:0] : command_select;

  // new command
  logic ready_before;
  logic sampled;
  logic arrived;
  logic fill_table;
  logic nothing_to_do;

  // The valid register runs on the free clock and the port registers behind
  // two gates, so a command counts only once both have sampled it, and not in
  // the cycle after its own transfer, when the valid register still shows it.
  assign arrived = offered && fresh && sampled && accept && !holding && !tbl_ready && !ready_before;
  assign fill_table = command_select == SELECT_FILL && command_address[2:0] <= 3'd4;
  assign nothing_to_do = command_select == SELECT_NONE || (command_select == SELECT_FILL && !fill_table);

  // sequence
  logic fill_start;
  logic fill_end;

  assign fill_start = fill_waiting && contexts_idle;
  assign fill_end = fill_active && fill_row == 8'hff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_slice <= 1'b0;
      pending_action <= 1'b0;
      fill_waiting <= 1'b0;
      fill_active <= 1'b0;
      fill_row <= '0;
      tbl_ready <= 1'b0;
      ready_before <= 1'b0;
      sampled <= 1'b0;
    end else begin
      if (arrived && command_select < SELECT_ACTION) begin
        pending_slice <= 1'b1;
      end else if (slice_claimed) begin
        pending_slice <= 1'b0;
      end

      if (arrived && command_select == SELECT_ACTION) begin
        pending_action <= 1'b1;
      end else if (action_claimed) begin
        pending_action <= 1'b0;
      end

      if (arrived && fill_table) begin
        fill_waiting <= 1'b1;
      end else if (fill_start) begin
        fill_waiting <= 1'b0;
      end

      if (fill_start) begin
        fill_active <= 1'b1;
      end else if (fill_end) begin
        fill_active <= 1'b0;
      end

      if (fill_active) begin
        fill_row <= fill_row + 8'd1;
      end else begin
        fill_row <= '0;
      end

      tbl_ready <= accept && (slice_claimed || action_claimed || fill_start || (arrived && nothing_to_do));
      ready_before <= tbl_ready;
      sampled <= !holding;
    end
  end

endmodule
