--- a/rtl/prs_cluster_axi.sv
+++ b/rtl/prs_cluster_axi.sv
@@ -103,6 +103,7 @@
   logic             rvalid_next;
 
   logic             table_write;
+  logic             read_only_write;
   logic             write_error;
   logic             command_write;
   logic [3:0]       read_code;
@@ -165,7 +166,8 @@
   // Write decode
   always_comb begin
     table_write = (write_code_q >= REG_DATA0) & (write_code_q <= REG_CMD);
-    write_error = (write_code_q == REG_NONE) | (table_write & busy_q);
+    read_only_write = (write_code_q == REG_ID) | (write_code_q == REG_STATUS) | (write_code_q >= REG_HEADERS);
+    write_error = (write_code_q == REG_NONE) | read_only_write | (table_write & busy_q);
     command_write = data_take & (write_code_q == REG_CMD) & !busy_q;
     for (int lane = 0; lane < 16; lane++) begin
       lane_write[lane] = data_take & !busy_q & (write_code_q == REG_DATA0 + 4'(lane / 4)) & s_axi_wstrb[lane % 4];
--- a/rtl/prs_engine_decode.sv
+++ b/rtl/prs_engine_decode.sv
@@ -118,10 +118,10 @@
       code = CODE_NO_MATCH;
     end else if (conflict) begin
       code = CODE_BANK_CONFLICT;
-    end else if (outside) begin
-      code = CODE_OUTSIDE_WINDOW;
     end else if (past) begin
       code = CODE_PAST_HEADER;
+    end else if (outside) begin
+      code = CODE_OUTSIDE_WINDOW;
     end else if (!end_flag && last_state) begin
       code = CODE_STATE_LIMIT;
     end else begin
