--- a/rtl/rds_regs_core.sv
+++ b/rtl/rds_regs_core.sv
@@ -74,13 +74,18 @@
     end
 
     // STATUS
+    // A write of 1 to bit 31 of UNDERFLOW_INFO also clears FATAL bit 0, and one to ERR_INFO clears its valid bit
     logic       fatal_underflow;
     logic [6:0] abort_last_conn;
     logic [2:0] err_cause;
     logic [6:0] err_conn;
     logic       err_valid;
+    logic       underflow_clear;
+    logic       err_clear;
 
-    assign fatal_any = fatal_underflow;
+    assign fatal_any       = fatal_underflow;
+    assign underflow_clear = write_strobe & (req_addr == UNDERFLOW_INFO_ADDR) & req_wdata[31];
+    assign err_clear       = write_strobe & (req_addr == ERR_INFO_ADDR) & req_wdata[31];
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -89,11 +94,13 @@
             err_cause       <= '0;
             err_conn        <= '0;
         end else begin
-            if (underflow_valid) begin
-                fatal_underflow <= 1'b1;
+            if (underflow_valid || underflow_clear) begin
+                fatal_underflow <= underflow_valid;
+            end
+            if (ev_drop_valid || err_clear) begin
+                err_valid <= ev_drop_valid;
             end
             if (ev_drop_valid) begin
-                err_valid <= 1'b1;
                 err_cause <= ev_drop_cause;
                 err_conn  <= ev_drop_conn;
             end
@@ -105,9 +112,6 @@
     // bit 31 clears the flag, and an underflow in the same cycle sets it again with its own connection.
     logic       underflow_flag;
     logic [6:0] underflow_info_conn;
-    logic       underflow_clear;
-
-    assign underflow_clear = write_strobe & (req_addr == UNDERFLOW_INFO_ADDR) & req_wdata[31];
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
