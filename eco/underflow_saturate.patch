--- a/rtl/rds_conn_state.sv
+++ b/rtl/rds_conn_state.sv
@@ -94,6 +94,7 @@
     logic [23:0] debit_read;
     logic [23:0] debit_current;
     logic [6:0]  debit_conn;
+    logic [23:0] debit_difference;
     logic [23:0] debit_result;
     logic        debit_carry;
     logic [23:0] credit_result;
@@ -125,7 +126,11 @@
         end
     end
 
-    assign {debit_carry, debit_result} = prefix_add(debit_current, debit_amount_n, 1'b1);
+    assign {debit_carry, debit_difference} = prefix_add(debit_current, debit_amount_n, 1'b1);
+
+    // On underflow the count stops at zero instead of wrapping. The borrow is the adder's last output,
+    // so the clamp is one AND per bit ahead of the fan-out to the rows.
+    assign debit_result = debit_difference & {24{debit_carry & ~debit_excess}};
 
     // UNDERFLOW
     // A missing carry out of current + ~amount + 1 is a borrow, so the debit exceeded the outstanding bytes.
--- a/rtl/rds_regs_core.sv
+++ b/rtl/rds_regs_core.sv
@@ -17,9 +17,7 @@
 
     // EVENTS
     input  logic              underflow_valid,
-    // verilator lint_off UNUSEDSIGNAL
-    input  logic [6:0]        underflow_conn,     // read by the revision that reports the underflowing connection
-    // verilator lint_on UNUSEDSIGNAL
+    input  logic [6:0]        underflow_conn,
     input  logic              ev_pdu_placed,
     input  logic              ev_hdgst_error,
     input  logic              ev_ddgst_error,
@@ -102,6 +100,27 @@
         end
     end
 
+    // UNDERFLOW INFO
+    // The flag and connection come from the first underflow after the flag was last clear. Writing 1 to
+    // bit 31 clears the flag, and an underflow in the same cycle sets it again with its own connection.
+    logic       underflow_flag;
+    logic [6:0] underflow_info_conn;
+    logic       underflow_clear;
+
+    assign underflow_clear = write_strobe & (req_addr == UNDERFLOW_INFO_ADDR) & req_wdata[31];
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            underflow_flag      <= 1'b0;
+            underflow_info_conn <= '0;
+        end else begin
+            underflow_flag <= underflow_valid | (underflow_flag & ~underflow_clear);
+            if (underflow_valid && (!underflow_flag || underflow_clear)) begin
+                underflow_info_conn <= underflow_conn;
+            end
+        end
+    end
+
     // COUNTERS
     // The increment takes the carries from a prefix AND of the lower bits, written out so that synthesis
     // keeps five levels instead of a ripple chain
@@ -208,7 +227,7 @@
         read_data = '0;
         case (req_addr)
             FATAL_ADDR:          read_data = {31'd0, fatal_underflow};
-            UNDERFLOW_INFO_ADDR: read_data = '0;
+            UNDERFLOW_INFO_ADDR: read_data = {underflow_flag, 24'd0, underflow_info_conn};
             ABORT_ADDR:          read_data = {abort_busy, 24'd0, abort_last_conn};
             ERR_INFO_ADDR:       read_data = {err_valid, 20'd0, err_cause, 1'b0, err_conn};
             HDGST_ERRORS_ADDR:   read_data = hdgst_errors;
