// PHV banks and return. Extractions write the four banks (PHV slot s word w in
// bank w mod 4 at address 4s + w/4). An ended packet waits in the done queue
// with its written flags, and is read four words a cycle into the output
// register, a quarter at a time behind its own clock gate, with unwritten words
// cleared. While a PHV is offered and the next one waits, the banks read the
// next one's first quarter again at every edge, since the register files do not
// hold their read data after an edge without a read; its loading starts at the
// transfer edge. The banks' read enable and address come from registers alone,
// so phv_ready reaches no macro pin.
module prs_engine_phv (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // bank writes
  input  logic [3:0]    bank_write,
  input  logic [23:0]   bank_address,
  input  logic [255:0]  bank_data,
  input  logic [31:0]   bank_mask,

  // ended packets
  input  logic          done_valid,
  input  logic [3:0]    done_slot,
  input  logic [5:0]    done_seq,
  input  logic [11:0]   done_status,
  input  logic [15:0]   done_written,
  output logic [2:0]    done_count,

  // port
  output logic          phv_valid,
  input  logic          phv_ready,
  output logic [1023:0] phv_data,
  output logic [5:0]    phv_seq,
  output logic [11:0]   phv_status,

  // slot release
  output logic          release_valid,
  output logic [3:0]    release_slot
);

  // done queue
  logic        head_valid;
  logic [3:0]  head_slot;
  logic [5:0]  head_seq;
  logic [11:0] head_status;
  logic [15:0] head_written;
  logic        pop;

  prs_engine_queue #(
    .DEPTH (4),
    .WIDTH (38)
  ) u_done_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (done_valid),
    .push_data  ({done_slot, done_seq, done_status, done_written}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  ({head_slot, head_seq, head_status, head_written}),
    .count      (done_count)
  );

  // return sequence
  logic       loading;
  logic [1:0] arriving;
  logic       issue;
  logic [1:0] issue_part;
  logic       transfer;
  logic       last_part;

  assign transfer = phv_valid && phv_ready;
  assign last_part = loading && arriving == 2'd3;
  assign pop = last_part;

  // A loading PHV reads its next quarter. Otherwise a waiting PHV reads its
  // first quarter, at every edge while the output register is offered.
  always_comb begin
    issue = 1'b0;
    issue_part = 2'd0;
    if (loading && arriving != 2'd3) begin
      issue = 1'b1;
      issue_part = arriving + 2'd1;
    end else if (!loading && head_valid) begin
      issue = 1'b1;
    end
  end

  // Of the first-quarter reads while a PHV is offered, only the one at the
  // transfer edge is taken: that edge starts the loading.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      arriving <= '0;
      phv_valid <= 1'b0;
    end else begin
      if (issue && (!phv_valid || transfer)) begin
        loading <= 1'b1;
        arriving <= issue_part;
      end else if (last_part) begin
        loading <= 1'b0;
      end

      if (last_part) begin
        phv_valid <= 1'b1;
      end else if (transfer) begin
        phv_valid <= 1'b0;
      end
    end
  end

  // banks
  logic [255:0] read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] bit_mask;

    for (genvar position = 0; position < 8; position++) begin : g_mask
      assign bit_mask[8*position +: 8] = {8{bank_mask[8*bank+position]}};
    end

    prs_regfile_64x64 u_bank (
      .clk           (clk),
      .read_enable   (issue),
      .read_address  ({head_slot, issue_part}),
      .read_data     (read_data[64*bank +: 64]),
      .write_enable  (bank_write[bank]),
      .write_address (bank_address[6*bank +: 6]),
      .write_data    (bank_data[64*bank +: 64]),
      .write_mask    (bit_mask)
    );
  end

  // output register, a quarter at a time
  logic [3:0]   quarter_written;
  logic [255:0] quarter_data;

  assign quarter_written = head_written[4*arriving +: 4];

  for (genvar word = 0; word < 4; word++) begin : g_clear
    assign quarter_data[64*word +: 64] = read_data[64*word +: 64] & {64{quarter_written[word]}};
  end

  for (genvar part = 0; part < 4; part++) begin : g_quarter
    logic quarter_clk;
    logic load;

    assign load = loading && !phv_valid && arriving == 2'(part);

    prs_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    logic [255:0] words;

    always_ff @(posedge quarter_clk) begin
      words <= quarter_data;
    end

    assign phv_data[256*part +: 256] = words;
  end

  // sequence number, status and slot of the offered PHV
  logic [3:0] offered_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phv_seq <= '0;
      phv_status <= '0;
      offered_slot <= '0;
    end else if (last_part) begin
      phv_seq <= head_seq;
      phv_status <= head_status;
      offered_slot <= head_slot;
    end
  end

  assign release_valid = transfer;
  assign release_slot = offered_slot;

endmodule
