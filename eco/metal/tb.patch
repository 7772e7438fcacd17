--- a/tb/prs_cluster_tb.sv
+++ b/tb/prs_cluster_tb.sv
@@ -650,8 +650,8 @@
 
     table_register = address[7:0] >= 8'h10 && address[7:0] <= 8'h20;
     if (!table_register) begin
-      if (response !== RESP_OKAY) begin
-        fail($sformatf("%s to a read-only register answered %b, expected OKAY", name, response));
+      if (response !== RESP_SLVERR) begin
+        fail($sformatf("%s to a read-only register answered %b, expected SLVERR", name, response));
       end
       return;
     end
@@ -1317,6 +1317,10 @@
       "reset_sweep": test_reset_sweep();
       "gate":        test_gate();
       "phv_port", "phv_toggle", "phv_stall", "phv_wrap", "phv_reset", "phv_hold": test_phv_port(test_name);
+      "past_first", "past_extract0", "past_extract1", "past_extract2", "past_extract3", "past_key",
+      "past_many":   test_past(test_name);
+      "read_only", "read_only_strobes", "read_only_busy", "read_only_core_reset", "read_only_axi_reset":
+                     test_read_only(test_name);
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/prs_cluster_tests.svh
+++ b/tb/prs_cluster_tests.svh
@@ -261,6 +261,9 @@
     wait_drain();
     check_counters();
 
+    // States that break both the reach rule and the past-header rule
+    past_cases("past_first");
+
     for (int code = 0; code < 6; code++) begin
       if (code_count[code] == 0) begin
         fail($sformatf("no PHV ended with %s", code_name(4'(code))));
@@ -707,6 +710,9 @@
     if (confirmed == 0) begin
       fail("no write was seen to meet TBL_BUSY, so SLVERR while busy went unchecked");
     end
+
+    // Read-only registers with each strobe and during a fill
+    read_only_cases(1, 1, 0, 0);
   endtask
 
   // Resets alone in mid-traffic, and their effect on table commands
@@ -879,6 +885,9 @@
     if (aborted_seen == 0) begin
       fail("TBL_ABORTED was never seen set after a core reset during a command");
     end
+
+    // Read-only registers written at once after each reset
+    read_only_cases(0, 0, 1, 1);
   endtask
 
 
@@ -1419,3 +1428,302 @@
       phv_hold();
     end
   endtask
+
+  // PAST_HEADER ahead of OUTSIDE_WINDOW. Each case goes four times in a row, so that
+  // every engine parses it, and the codes are counted apart from the model as well.
+  longint past_codes [16];
+
+  task automatic send_past(logic [7:0] selector, int max_gap = 1);
+    repeat (4) begin
+      send_header(prs_stimulus::past_header(rng, selector), rng.range(0, max_gap), 1);
+      past_codes[prs_stimulus::past_code(selector)]++;
+    end
+  endtask
+
+  // The cases of one past_* test, or every case for past_first and errors
+  task automatic past_cases(string name);
+    logic [7:0] cases [$];
+    longint     counted [16];
+
+    case (name)
+      "past_extract0": cases.push_back(PAST_EXTRACT[0]);
+      "past_extract1": cases.push_back(PAST_EXTRACT[1]);
+      "past_extract2": cases.push_back(PAST_EXTRACT[2]);
+      "past_extract3": cases.push_back(PAST_EXTRACT[3]);
+      "past_key": begin
+        cases.push_back(PAST_KEY_AT_LIMITS);
+        cases.push_back(PAST_KEY_FAR);
+      end
+      "past_many": begin
+        cases.push_back(PAST_EVERYWHERE);
+        cases.push_back(PAST_BESIDE_OUTSIDE);
+        cases.push_back(PAST_ON_LIMIT);
+      end
+      default: begin
+        for (int value = PAST_FIRST_CASE; value <= PAST_LAST_CASE; value++) begin
+          cases.push_back(8'(value));
+        end
+      end
+    endcase
+
+    load_graph(prs_stimulus::past_graph());
+    counted = code_count;
+    foreach (past_codes[c]) begin
+      past_codes[c] = 0;
+    end
+    sink_percent = 100;
+    sink_burst = 0;
+    foreach (cases[i]) begin
+      send_past(cases[i]);
+    end
+    wait_drain();
+
+    // The output held now and then, so that outcomes park in the engines
+    sink_percent = 40;
+    sink_burst = 6;
+    repeat (2 * cases.size()) begin
+      send_past(cases[rng.range(0, cases.size() - 1)], 3);
+    end
+    wait_drain();
+    check_counters();
+
+    for (int code = 0; code < 6; code++) begin
+      if (code_count[code] - counted[code] != past_codes[code]) begin
+        fail($sformatf("%0d PHVs ended with %s, expected %0d", code_count[code] - counted[code],
+                       code_name(4'(code)), past_codes[code]));
+      end
+    end
+  endtask
+
+  task automatic test_past(string name);
+    cycle_limit = 40000;
+    past_cases(name);
+  endtask
+
+  // Writes to the read-only registers answer SLVERR and leave the value read back as it
+  // was, with all, some or none of the byte strobes, while TBL_BUSY is 1, and in the first
+  // aclk cycle after each reset
+  localparam logic [15:0] READ_ONLY [6] = '{ADDR_ID, ADDR_STATUS, ADDR_HEADERS, ADDR_PHVS, ADDR_ERRORS,
+                                            ADDR_DROPPED};
+  localparam string READ_ONLY_NAMES [6] = '{"ID", "STATUS", "HEADERS", "PHVS", "ERRORS", "DROPPED"};
+
+  int read_only_refused;
+
+  // The value goes out inverted, so that any bit the write took shows.
+  task automatic read_only_write(int index, logic [31:0] expected, logic [3:0] strobe, string when,
+                                 bit first_cycle = 0);
+    logic [31:0] data;
+    logic [1:0]  response;
+
+    fork
+      axi_write(READ_ONLY[index], ~expected, strobe, response);
+      if (first_cycle) begin
+        @(aclk_sample);
+        if (s_axi_awvalid !== 1'b1 || s_axi_wvalid !== 1'b1) begin
+          fail($sformatf("bench: the write to %s missed the first aclk cycle %s", READ_ONLY_NAMES[index], when));
+        end
+      end
+    join
+    if (response !== RESP_SLVERR) begin
+      fail($sformatf("write to %s %s answered %b, expected SLVERR", READ_ONLY_NAMES[index], when, response));
+    end
+
+    read_register(READ_ONLY[index], data);
+    if (data !== expected) begin
+      fail($sformatf("%s reads %08h after the write %s, expected %08h", READ_ONLY_NAMES[index], when, data,
+                     expected));
+    end
+    if (response === RESP_SLVERR && data === expected) begin
+      read_only_refused++;
+    end
+  endtask
+
+  task automatic read_only_strobes();
+    logic [31:0] data;
+    logic [3:0]  strobes [3] = '{4'hF, 4'h0, 4'b0101};
+    logic [15:0] unmapped [6] = '{16'h0008, 16'h0024, 16'h0040, 16'h0031, 16'h0130, 16'h8030};
+
+    // Traffic that leaves every counter above zero
+    send_past(AT_BOTH_LIMITS);
+    send_past(ONLY_OUTSIDE_EXTRACT);
+    send_past(PAST_NO_MATCH);
+    push_beat({16{rng.word32()}}, 0, 1, 6'd0, 0);
+    wait_drain();
+    wait_engines_idle();
+
+    foreach (READ_ONLY[i]) begin
+      foreach (strobes[s]) begin
+        read_register(READ_ONLY[i], data);
+        read_only_write(i, data, strobes[s], $sformatf("with strobes %b", strobes[s]));
+      end
+    end
+
+    // Table registers and unmapped addresses answer as before
+    for (int j = 0; j < 4; j++) begin
+      foreach (strobes[s]) begin
+        write_register(ADDR_TBL_DATA0 + 16'(4 * j), rng.word32(), strobes[s]);
+        read_register(ADDR_TBL_DATA0 + 16'(4 * j), data);
+      end
+    end
+    write_register(ADDR_TBL_CMD, {21'h0, SELECT_NONE, 8'hA5}, 4'h0);
+    wait_table_idle();
+    read_register(ADDR_TBL_CMD, data);
+    foreach (unmapped[i]) begin
+      for (int s = 0; s < 2; s++) begin
+        write_register(unmapped[i], rng.word32(), strobes[s]);
+        read_register(unmapped[i], data);
+      end
+    end
+  endtask
+
+  task automatic read_only_busy();
+    logic [31:0]    data;
+    logic [31:0]    previous;
+    logic [1:0]     response;
+    int             saved_wait;
+    prs_graph       graph;
+    table_command_t commands [$];
+    table_command_t refill;
+
+    // Slice table 4 holds its fill word alone, so filling it again changes nothing. A fill
+    // waits until the engine's contexts have ended, which keeps TBL_BUSY set for only a few
+    // tens of clk cycles under traffic. Each write therefore follows its own fill command
+    // with no AXI wait, and a read of STATUS after it must still show TBL_BUSY.
+    graph = prs_stimulus::past_graph();
+    graph.commands(commands);
+    foreach (commands[i]) begin
+      if (commands[i].select == SELECT_FILL && commands[i].address == 8'd4) begin
+        refill = commands[i];
+      end
+    end
+    saved_wait = axi_wait;
+    axi_wait = 0;
+
+    // The counters move with the traffic, so the monitor checks their reads against the
+    // model, and only ID is compared here.
+    foreach (READ_ONLY[i]) begin
+      read_register(READ_ONLY[i], previous);
+      repeat (40) begin
+        send_header(prs_stimulus::past_header(rng, AT_BOTH_LIMITS));
+      end
+      wait_cycles(40);
+      start_table_command(refill);
+      axi_write(READ_ONLY[i], ~previous, 4'hF, response);
+      read_register(ADDR_STATUS, data);
+      if (data[0] !== 1'b1) begin
+        fail($sformatf("bench: the fill ended before the write to %s", READ_ONLY_NAMES[i]));
+      end
+      if (response !== RESP_SLVERR) begin
+        fail($sformatf("write to %s while TBL_BUSY is 1 answered %b, expected SLVERR", READ_ONLY_NAMES[i],
+                       response));
+      end
+      wait_drain();
+      wait_table_idle();
+      read_register(READ_ONLY[i], data);
+      if (READ_ONLY[i] == ADDR_ID && data !== previous) begin
+        fail($sformatf("ID reads %08h after the write while TBL_BUSY is 1, expected %08h", data, previous));
+      end
+      if (response === RESP_SLVERR) begin
+        read_only_refused++;
+      end
+    end
+
+    // Table registers during a fill
+    repeat (40) begin
+      send_header(prs_stimulus::past_header(rng, AT_BOTH_LIMITS));
+    end
+    wait_cycles(40);
+    start_table_command(refill);
+    axi_write(ADDR_TBL_DATA0, rng.word32(), 4'hF, response);
+    if (response !== RESP_SLVERR) begin
+      fail($sformatf("write to TBL_DATA0 during a fill answered %b, expected SLVERR", response));
+    end
+    axi_write(ADDR_TBL_CMD, {21'h0, SELECT_NONE, 8'h00}, 4'hF, response);
+    if (response !== RESP_SLVERR) begin
+      fail($sformatf("write to TBL_CMD during a fill answered %b, expected SLVERR", response));
+    end
+    read_register(ADDR_STATUS, data);
+    if (data[0] !== 1'b1) begin
+      fail("bench: the fill ended before the writes to the table registers");
+    end
+    axi_wait = saved_wait;
+    wait_drain();
+    wait_table_idle();
+    for (int j = 0; j < 4; j++) begin
+      read_register(ADDR_TBL_DATA0 + 16'(4 * j), data);
+    end
+  endtask
+
+  // Each reset at its shortest, released at an aclk drive point so that the write is
+  // offered in the first aclk cycle after it. A core reset clears the counters, and an
+  // AXI reset clears TBL_ABORTED.
+  task automatic read_only_after_reset(bit axi_side);
+    logic [31:0] expected;
+    int          saved_wait;
+    string       when;
+
+    when = axi_side ? "in the first aclk cycle after the AXI reset" : "in the first aclk cycle after the core reset";
+    foreach (READ_ONLY[i]) begin
+      send_past(ONLY_OUTSIDE_EXTRACT);
+      wait_drain();
+      wait_engines_idle();
+      read_register(READ_ONLY[i], expected);
+      if (axi_side && READ_ONLY[i] == ADDR_STATUS) begin
+        expected[1] = 1'b0;
+      end
+      if (!axi_side && READ_ONLY[i] >= ADDR_HEADERS) begin
+        expected = '0;
+      end
+
+      saved_wait = axi_wait;
+      axi_wait = 0;
+      @(aclk_drive);
+      if (axi_side) begin
+        aresetn = 1'b0;
+      end else begin
+        rst_n = 1'b0;
+      end
+      repeat (2) @(aclk_drive);
+      if (axi_side) begin
+        aresetn = 1'b1;
+      end else begin
+        rst_n = 1'b1;
+      end
+      read_only_write(i, expected, 4'hF, when, 1);
+      axi_wait = saved_wait;
+      wait_hdr_ready();
+    end
+  endtask
+
+  task automatic read_only_cases(bit strobes, bit busy, bit after_core_reset, bit after_axi_reset);
+    load_graph(prs_stimulus::past_graph());
+    sink_percent = 100;
+    sink_burst = 0;
+    read_only_refused = 0;
+    if (strobes) begin
+      read_only_strobes();
+    end
+    if (busy) begin
+      read_only_busy();
+    end
+    if (after_core_reset) begin
+      read_only_after_reset(0);
+    end
+    if (after_axi_reset) begin
+      read_only_after_reset(1);
+    end
+
+    send_past(AT_BOTH_LIMITS);
+    send_past(ONLY_PAST_KEY);
+    wait_drain();
+    check_counters();
+    $display("read-only writes: %0d answered SLVERR and left their register as it read", read_only_refused);
+  endtask
+
+  task automatic test_read_only(string name);
+    bit every;
+    cycle_limit = 40000;
+    every = name == "read_only";
+    read_only_cases(every || name == "read_only_strobes", every || name == "read_only_busy",
+                    every || name == "read_only_core_reset", every || name == "read_only_axi_reset");
+  endtask
--- a/tb/prs_ref_model.sv
+++ b/tb/prs_ref_model.sv
@@ -243,10 +243,10 @@
     code = CODE_NONE;
     if (conflict) begin
       code = CODE_BANK_CONFLICT;
-    end else if (outside) begin
-      code = CODE_OUTSIDE_WINDOW;
     end else if (past) begin
       code = CODE_PAST_HEADER;
+    end else if (outside) begin
+      code = CODE_OUTSIDE_WINDOW;
     end
     if (code != CODE_NONE) begin
       progress.status = {code, progress.state};
--- a/tb/prs_tb_pkg.sv
+++ b/tb/prs_tb_pkg.sv
@@ -350,6 +350,29 @@
   localparam logic [31:0] CHECK_KEY = 32'h5152_5354;
   localparam logic [7:0] LOOP_MARKER = 8'hE0;
 
+  // Past-header graph: state 0 picks a case from H[0] and moves the cursor by up to 29,
+  // then the case's own step state (0x60 and the case's low nibble) moves it 29 bytes a
+  // state, or 15 in the slow case, up to the case's marker. A breaking case has one
+  // extraction or the next key, or several, break the reach rule and reach past byte 255
+  // at once.
+  localparam logic [7:0] STATE_AFTER_LIMITS = 8'h70;
+
+  localparam logic [7:0] PAST_EXTRACT [4] = '{8'hD0, 8'hD1, 8'hD2, 8'hD3};
+  localparam logic [7:0] PAST_KEY_AT_LIMITS = 8'hD4;
+  localparam logic [7:0] PAST_KEY_FAR = 8'hD5;
+  localparam logic [7:0] PAST_EVERYWHERE = 8'hD6;
+  localparam logic [7:0] PAST_BESIDE_OUTSIDE = 8'hD7;
+  localparam logic [7:0] PAST_ON_LIMIT = 8'hD8;
+  localparam logic [7:0] ONLY_OUTSIDE_EXTRACT = 8'hD9;
+  localparam logic [7:0] ONLY_OUTSIDE_KEY = 8'hDA;
+  localparam logic [7:0] ONLY_PAST_EXTRACT = 8'hDB;
+  localparam logic [7:0] ONLY_PAST_KEY = 8'hDC;
+  localparam logic [7:0] CONFLICT_AND_PAST = 8'hDD;
+  localparam logic [7:0] AT_BOTH_LIMITS = 8'hDE;
+  localparam logic [7:0] PAST_NO_MATCH = 8'hDF;
+  localparam logic [7:0] PAST_FIRST_CASE = 8'hD0;
+  localparam logic [7:0] PAST_LAST_CASE = 8'hDF;
+
 
 
 
@@ -879,6 +902,100 @@
       endcase
       return header.pack(length);
     endfunction
+
+    static function logic [7:0] past_state(logic [7:0] selector);
+      return 8'h60 | (selector & 8'h0F);
+    endfunction
+
+    static function int past_cursor(logic [7:0] selector);
+      case (selector)
+        PAST_EXTRACT[1], PAST_KEY_AT_LIMITS, AT_BOTH_LIMITS: return 223;
+        PAST_EXTRACT[0], PAST_ON_LIMIT, ONLY_PAST_EXTRACT, ONLY_PAST_KEY, CONFLICT_AND_PAST: return 232;
+        PAST_EXTRACT[3], PAST_KEY_FAR, PAST_EVERYWHERE: return 250;
+        default: return 203;
+      endcase
+    endfunction
+
+    // The code of each case in the error table's order, kept apart from the model
+    static function logic [3:0] past_code(logic [7:0] selector);
+      case (selector)
+        ONLY_OUTSIDE_EXTRACT, ONLY_OUTSIDE_KEY: return CODE_OUTSIDE_WINDOW;
+        CONFLICT_AND_PAST: return CODE_BANK_CONFLICT;
+        AT_BOTH_LIMITS: return CODE_NONE;
+        PAST_NO_MATCH: return CODE_NO_MATCH;
+        default: return CODE_PAST_HEADER;
+      endcase
+    endfunction
+
+    // Action at the case's cursor. Fields that keep both rules fill the other slots, so
+    // that an extraction done by mistake shows in the PHV.
+    static function logic [127:0] past_action(logic [7:0] selector);
+      logic [23:0] fit [4];
+      for (int i = 0; i < 4; i++) begin
+        fit[i] = extract(i, 2, 8 + i, 0);
+      end
+      case (selector)
+        PAST_EXTRACT[0], PAST_ON_LIMIT:
+          return action(STATE_AFTER_LIMITS, 0, 0, 0, extract(30, 4, 8, 0), fit[1], fit[2], fit[3]);
+        PAST_EXTRACT[1]: return action(STATE_AFTER_LIMITS, 0, 0, 0, fit[0], extract(26, 8, 9, 0), fit[2], fit[3]);
+        PAST_EXTRACT[2]: return action(STATE_AFTER_LIMITS, 0, 0, 1, fit[0], fit[1], extract(63, 8, 10, 0), fit[3]);
+        PAST_EXTRACT[3]: return action(STATE_AFTER_LIMITS, 1, 0, 0, fit[0], fit[1], fit[2], extract(33, 1, 11, 0));
+        PAST_KEY_AT_LIMITS: return action(STATE_AFTER_LIMITS, 20, 10, 0, fit[0], fit[1], fit[2], fit[3]);
+        PAST_KEY_FAR: return action(STATE_AFTER_LIMITS, 63, 63, 0, fit[0], fit[1], fit[2], fit[3]);
+        PAST_EVERYWHERE:
+          return action(STATE_AFTER_LIMITS, 29, 1, 0, extract(33, 1, 8, 0), extract(40, 2, 9, 0),
+                        extract(50, 4, 10, 0), extract(63, 8, 11, 0));
+        PAST_BESIDE_OUTSIDE:
+          return action(STATE_AFTER_LIMITS, 29, 30, 0, extract(26, 8, 8, 0), fit[1], extract(60, 4, 10, 0), fit[3]);
+        ONLY_OUTSIDE_EXTRACT: return action(STATE_AFTER_LIMITS, 0, 0, 1, fit[0], extract(26, 8, 9, 0), fit[2], fit[3]);
+        ONLY_OUTSIDE_KEY: return action(STATE_AFTER_LIMITS, 20, 10, 0, fit[0], fit[1], fit[2], fit[3]);
+        ONLY_PAST_EXTRACT: return action(STATE_AFTER_LIMITS, 0, 0, 1, extract(24, 1, 8, 0), fit[1], fit[2], fit[3]);
+        ONLY_PAST_KEY: return action(STATE_AFTER_LIMITS, 20, 1, 0, fit[0], fit[1], fit[2], fit[3]);
+        CONFLICT_AND_PAST: return action(STATE_AFTER_LIMITS, 0, 0, 1, extract(30, 4, 8, 0), extract(0, 1, 12, 0));
+        default: return action(STATE_AFTER_LIMITS, 20, 9, 0, extract(25, 8, 8, 0), fit[1], fit[2], fit[3]);
+      endcase
+    endfunction
+
+    // The slow case takes 14 steps, so that its last state is the sixteenth.
+    static function prs_graph past_graph();
+      prs_graph graph = new();
+      for (int value = PAST_FIRST_CASE; value < PAST_LAST_CASE; value++) begin
+        logic [7:0] selector;
+        int         step;
+        int         steps;
+        int         cursor;
+        selector = 8'(value);
+        cursor = past_cursor(selector);
+        step = selector == PAST_ON_LIMIT ? 15 : 29;
+        steps = selector == PAST_ON_LIMIT ? STATE_LIMIT - 2 : (cursor - 1) / step;
+        void'(graph.add(8'h00, {selector, 24'h0}, 32'hFF00_0000,
+                        action(past_state(selector), cursor - step * steps, 0, 0, extract(0, 8, 1, 0))));
+        void'(graph.add(past_state(selector), {selector, 24'h0}, 32'hFF00_0000, past_action(selector)));
+        void'(graph.add(past_state(selector), 32'h0, 32'h0,
+                        action(past_state(selector), step, 0, 0, extract(0, 1, step == 15 ? 3 : 2, 0))));
+      end
+      void'(graph.add(STATE_AFTER_LIMITS, 32'h0, 32'h0, action(8'h00, 0, 0, 1, extract(9, 4, 12, 0))));
+      return graph;
+    endfunction
+
+    // The marker sits in H[0] and at the case's cursor; a length of 0 draws one that
+    // still holds the marker.
+    static function header_t past_header(prs_random rng, logic [7:0] selector, int length = 0);
+      prs_header header = new(rng);
+      int        cursor;
+      for (int i = 1; i < HEADER_BYTES; i++) begin
+        if (header.data[i] >= PAST_FIRST_CASE && header.data[i] <= PAST_LAST_CASE) begin
+          header.data[i] = header.data[i] ^ 8'h80;
+        end
+      end
+      cursor = past_cursor(selector);
+      header.data[0] = selector;
+      header.data[cursor] = selector;
+      if (length == 0) begin
+        length = rng.chance(50) ? HEADER_BYTES : rng.range(cursor + 1, HEADER_BYTES);
+      end
+      return header.pack(length);
+    endfunction
   endclass
 
   // Hand-worked parses against the model
@@ -924,6 +1041,7 @@
       int             failures;
       int             protocol_version;
       int             edge_version;
+      int             past_version;
 
       failures = 0;
 
@@ -1058,8 +1176,8 @@
       header = prs_stimulus::edge_header(rng, EDGE_RUNNER, 7);
       phv = '0;
       phv = with_word(phv, 8, wire_bytes(header, 203, 1));
-      failures += expect_parse(model, edge_version, header, "outside before past",
-                               {CODE_OUTSIDE_WINDOW, STATE_RUNNER}, phv);
+      failures += expect_parse(model, edge_version, header, "past before outside",
+                               {CODE_PAST_HEADER, STATE_RUNNER}, phv);
 
       header = prs_stimulus::edge_header(rng, EDGE_FIELD_TOO_WIDE, 0);
       phv = '0;
@@ -1085,6 +1203,55 @@
       header = prs_stimulus::edge_header(rng, EDGE_NO_MATCH_FIRST, 0);
       failures += expect_parse(model, edge_version, header, "no match", 12'h100, '0);
 
+      // Past both limits at once: state 0 and the step states keep their words, and the
+      // last state extracts nothing
+      list.delete();
+      graph = prs_stimulus::past_graph();
+      graph.commands(list);
+      foreach (list[i]) begin
+        past_version = model.apply(list[i].select, list[i].address, list[i].word);
+      end
+
+      header = prs_stimulus::past_header(rng, PAST_EXTRACT[1], HEADER_BYTES);
+      phv = '0;
+      phv = with_word(phv, 1, wire_bytes(header, 0, 8));
+      phv = with_word(phv, 2, wire_bytes(header, 194, 1));
+      failures += expect_parse(model, past_version, header, "extraction past both limits",
+                               {CODE_PAST_HEADER, prs_stimulus::past_state(PAST_EXTRACT[1])}, phv);
+
+      header = prs_stimulus::past_header(rng, PAST_KEY_AT_LIMITS, HEADER_BYTES);
+      phv = '0;
+      phv = with_word(phv, 1, wire_bytes(header, 0, 8));
+      phv = with_word(phv, 2, wire_bytes(header, 194, 1));
+      failures += expect_parse(model, past_version, header, "key past both limits",
+                               {CODE_PAST_HEADER, prs_stimulus::past_state(PAST_KEY_AT_LIMITS)}, phv);
+
+      header = prs_stimulus::past_header(rng, PAST_ON_LIMIT, HEADER_BYTES);
+      phv = '0;
+      phv = with_word(phv, 1, wire_bytes(header, 0, 8));
+      phv = with_word(phv, 3, wire_bytes(header, 217, 1));
+      failures += expect_parse(model, past_version, header, "past both limits on the sixteenth state",
+                               {CODE_PAST_HEADER, prs_stimulus::past_state(PAST_ON_LIMIT)}, phv);
+
+      header = prs_stimulus::past_header(rng, ONLY_OUTSIDE_KEY, HEADER_BYTES);
+      phv = '0;
+      phv = with_word(phv, 1, wire_bytes(header, 0, 8));
+      phv = with_word(phv, 2, wire_bytes(header, 174, 1));
+      failures += expect_parse(model, past_version, header, "key outside the reach only",
+                               {CODE_OUTSIDE_WINDOW, prs_stimulus::past_state(ONLY_OUTSIDE_KEY)}, phv);
+
+      header = prs_stimulus::past_header(rng, AT_BOTH_LIMITS, HEADER_BYTES);
+      phv = '0;
+      phv = with_word(phv, 1, wire_bytes(header, 0, 8));
+      phv = with_word(phv, 2, wire_bytes(header, 194, 1));
+      phv = with_word(phv, 8, wire_bytes(header, 248, 8));
+      phv = with_word(phv, 9, wire_bytes(header, 224, 2));
+      phv = with_word(phv, 10, wire_bytes(header, 225, 2));
+      phv = with_word(phv, 11, wire_bytes(header, 226, 2));
+      phv = with_word(phv, 12, wire_bytes(header, 252, 4));
+      failures += expect_parse(model, past_version, header, "extraction and key at both limits",
+                               {CODE_NONE, STATE_AFTER_LIMITS}, phv);
+
       return failures;
     endfunction
   endclass
