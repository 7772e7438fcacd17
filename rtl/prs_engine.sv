// Parse engine. Headers are stored in a header buffer and parsed by five
// contexts that take turns in a five-stage state loop, one parse state a
// cycle, and PHVs are assembled in four banks and returned in the order the
// packets end. The clock is gated at the root while the engine holds nothing:
// the rst_n, hdr_valid and tbl_valid port registers and the gate's enable run
// on the free clock, so that a reset, a header or a table command opens it.
module prs_engine #(
  parameter int WINDOW_BYTES = 48
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          hdr_valid,
  output logic          hdr_ready,
  input  logic [511:0]  hdr_data,
  input  logic          hdr_sop,
  input  logic          hdr_eop,
  input  logic [5:0]    hdr_empty,
  input  logic [5:0]    hdr_seq,

  output logic          phv_valid,
  input  logic          phv_ready,
  output logic [1023:0] phv_data,
  output logic [5:0]    phv_seq,
  output logic [11:0]   phv_status,

  input  logic          tbl_valid,
  output logic          tbl_ready,
  input  logic [2:0]    tbl_select,
  input  logic [7:0]    tbl_addr,
  input  logic [127:0]  tbl_data,

  output logic          busy,

  input  logic          scan_en,
  // The scan inputs are connected when the chains are stitched in the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  // Free-running ring. Every register behind the gate takes its reset from
  // reset_n, on the second edge after the pin register sampled rst_n low.
  logic reset_sampled_n;
  logic reset_n;
  logic header_offered;
  logic header_taken;
  logic table_offered;
  logic gate_open;
  logic gate_was_open;
  logic core_clk;

  always_ff @(posedge clk) begin
    reset_sampled_n <= rst_n;
    reset_n <= reset_sampled_n;
    header_offered <= hdr_valid;
    header_taken <= hdr_valid && hdr_ready;
    table_offered <= tbl_valid;
    gate_was_open <= gate_open;
  end

  // The busy register holds the gate open for the cycle after the engine
  // empties. A beat or command that arrives meanwhile shows in the free
  // registers first, and either ready keeps the gate open while it is high.
  assign gate_open = !reset_sampled_n || !reset_n || header_offered || header_taken || table_offered
                  || busy || hdr_ready || tbl_ready;

  prs_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // Ready rises only while neither reset register shows a reset.
  logic accept;

  assign accept = reset_sampled_n && reset_n;

  // header input and header buffer
  logic         read_valid;
  logic [6:0]   read_line;
  logic [255:0] read_even;
  logic [255:0] read_odd;
  logic         start_valid;
  logic [3:0]   start_slot;
  logic [5:0]   start_seq;
  logic [7:0]   start_last_byte;
  logic         start_pop;
  logic         release_valid;
  logic [3:0]   release_slot;
  logic         slots_held;
  logic         beats_held;

  prs_engine_input u_input (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .accept          (accept),
    .offered         (header_offered),
    .taken           (header_taken),
    .hdr_data        (hdr_data),
    .hdr_sop         (hdr_sop),
    .hdr_eop         (hdr_eop),
    .hdr_empty       (hdr_empty),
    .hdr_seq         (hdr_seq),
    .hdr_ready       (hdr_ready),
    .read_valid      (read_valid),
    .read_line       (read_line),
    .read_even       (read_even),
    .read_odd        (read_odd),
    .start_pop       (start_pop),
    .start_valid     (start_valid),
    .start_slot      (start_slot),
    .start_seq       (start_seq),
    .start_last_byte (start_last_byte),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .slots_held      (slots_held),
    .beats_held      (beats_held)
  );

  // table commands
  logic         slice_claimed;
  logic         action_claimed;
  logic         contexts_idle;
  logic         pending_slice;
  logic         pending_action;
  logic         fill_waiting;
  logic         fill_active;
  logic [7:0]   fill_row;
  logic [2:0]   command_table;
  logic [7:0]   command_address;
  logic [127:0] command_data;
  logic         holding;

  prs_engine_table u_table (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .accept          (accept),
    .offered         (table_offered),
    .fresh           (gate_was_open),
    .tbl_select      (tbl_select),
    .tbl_addr        (tbl_addr),
    .tbl_data        (tbl_data),
    .tbl_ready       (tbl_ready),
    .slice_claimed   (slice_claimed),
    .action_claimed  (action_claimed),
    .contexts_idle   (contexts_idle),
    .pending_slice   (pending_slice),
    .pending_action  (pending_action),
    .fill_waiting    (fill_waiting),
    .fill_active     (fill_active),
    .fill_row        (fill_row),
    .command_table   (command_table),
    .command_address (command_address),
    .command_data    (command_data),
    .holding         (holding)
  );

  // stages one to four
  logic         lookup_first;
  logic         lookup_second;
  logic         lookup_third;
  logic [7:0]   key_state;
  logic [31:0]  key_bytes;
  logic         key_from_header;
  logic [3:1]   key_keep;
  logic [4:0]   slice_write;
  logic [127:0] action;
  logic         hit;

  prs_engine_match u_match (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .lookup_first    (lookup_first),
    .key_state       (key_state),
    .key_bytes       (key_bytes),
    .key_from_header (key_from_header),
    .key_keep        (key_keep),
    .header_bytes    (read_even[31:0]),
    .slice_write     (slice_write),
    .lookup_second   (lookup_second),
    .lookup_third    (lookup_third),
    .pending_action  (pending_action),
    .command_address (command_address[6:0]),
    .command_data    (command_data),
    .action_claimed  (action_claimed),
    .action          (action),
    .hit             (hit)
  );

  // contexts, stages four and five
  logic [2:0]   done_count;
  logic [3:0]   bank_write;
  logic [23:0]  bank_address;
  logic [255:0] bank_data;
  logic [31:0]  bank_mask;
  logic         done_valid;
  logic [3:0]   done_slot;
  logic [5:0]   done_seq;
  logic [11:0]  done_status;
  logic [15:0]  done_written;

  prs_engine_context #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_context (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .action          (action),
    .hit             (hit),
    .lookup_first    (lookup_first),
    .lookup_second   (lookup_second),
    .lookup_third    (lookup_third),
    .key_state       (key_state),
    .key_bytes       (key_bytes),
    .key_from_header (key_from_header),
    .key_keep        (key_keep),
    .slice_write     (slice_write),
    .read_valid      (read_valid),
    .read_line       (read_line),
    .read_even       (read_even),
    .read_odd        (read_odd),
    .start_valid     (start_valid),
    .start_slot      (start_slot),
    .start_seq       (start_seq),
    .start_last_byte (start_last_byte),
    .start_pop       (start_pop),
    .pending_slice   (pending_slice),
    .pending_action  (pending_action),
    .fill_waiting    (fill_waiting),
    .fill_active     (fill_active),
    .fill_row        (fill_row),
    .command_table   (command_table),
    .command_address (command_address),
    .slice_claimed   (slice_claimed),
    .contexts_idle   (contexts_idle),
    .done_count      (done_count),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_data       (bank_data),
    .bank_mask       (bank_mask),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_seq        (done_seq),
    .done_status     (done_status),
    .done_written    (done_written)
  );

  // PHV banks and return
  prs_engine_phv u_phv (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .bank_data     (bank_data),
    .bank_mask     (bank_mask),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_seq      (done_seq),
    .done_status   (done_status),
    .done_written  (done_written),
    .done_count    (done_count),
    .phv_valid     (phv_valid),
    .phv_ready     (phv_ready),
    .phv_data      (phv_data),
    .phv_seq       (phv_seq),
    .phv_status    (phv_status),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // busy
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= slots_held || beats_held || holding;
    end
  end

  // Checks. A random start state can show the resets high before any reset
  // has acted, so the checks are armed by the first low rst_n at the pin and
  // then wait for it to reach every register.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A state that goes on is followed by the packet's next state exactly five
  // cycles later, which is the key-to-key loop of its context.
  state_loop: assert property (@(posedge clk) disable iff (!(checks_armed && rst_n && reset_sampled_n && reset_n))
    $past(u_context.proceed, 5) && $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4)
    |-> u_context.ring_active[5]
        && u_context.ring[5].slot == $past(u_context.ring[5].slot, 5)
        && u_context.ring[5].count == $past(u_context.ring[5].count, 5) + 4'd1);

  // A beat never arrives while both beat registers are full.
  beat_room: assert property (@(posedge clk) disable iff (!(checks_armed && rst_n && reset_sampled_n && reset_n))
    hdr_ready |-> !(u_input.held_full && u_input.port_full));

  // Scan chains are stitched later in the flow.
  assign scan_out = '0;

endmodule
