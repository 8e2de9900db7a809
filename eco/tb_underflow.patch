--- a/tb/rds_tb_ahb.svh
+++ b/tb/rds_tb_ahb.svh
@@ -243,6 +243,9 @@
             abort_conn(conn);
           conn_abort_pend[conn] = 1'b0;
         end
+      end else if (addr == REG_UNDERFLOW_INFO) begin
+        if (data[31])
+          underflow_flag = 1'b0;
       end else if (addr == REG_CONN_SELECT) begin
         conn_select = data[6:0];
       end else if (addr == REG_CONN_CONFIG) begin
@@ -359,7 +362,7 @@
       reg_expect(REG_ABORTS, cnt_aborts, {where, ": ABORTS"});
       reg_expect(REG_PDUS, cnt_pdus, {where, ": PDUS"});
       reg_expect(REG_FATAL, {31'b0, fatal}, {where, ": FATAL"});
-      reg_expect(REG_UNDERFLOW_INFO, 32'h0, {where, ": UNDERFLOW_INFO"});
+      reg_expect(REG_UNDERFLOW_INFO, {underflow_flag, 24'b0, 7'(underflow_conn)}, {where, ": UNDERFLOW_INFO"});
       reg_expect(REG_ERR_INFO, err_info, {where, ": ERR_INFO"});
       reg_read(REG_STATUS, status);
       if (status !== {29'b0, 1'b0, fatal, 1'b0})
@@ -388,7 +391,7 @@
         reg_expect(unmapped[i], 32'h0, "unmapped address");
       end
       reg_write(REG_UNDERFLOW_INFO, 32'hFFFF_FFFF);
-      reg_expect(REG_UNDERFLOW_INFO, 32'h0, "UNDERFLOW_INFO");
+      reg_expect(REG_UNDERFLOW_INFO, {1'b0, 24'b0, 7'(underflow_conn)}, "UNDERFLOW_INFO");
       reg_expect(REG_CONN_CONFIG, 32'h0, "CONN_CONFIG");
       reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
       reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE upper bits");
--- a/tb/rds_tb_core.svh
+++ b/tb/rds_tb_core.svh
@@ -58,6 +58,8 @@
     int err_info_arrival = 0;
     realtime core_reset_time = 0;
     bit fatal = 1'b0;
+    bit underflow_flag = 1'b0;    // UNDERFLOW_INFO
+    int underflow_conn = 0;
     int abort_last_conn = 0;
 
     // commands and parents
@@ -210,6 +212,8 @@
       err_info = '0;
       err_info_arrival = 0;
       fatal = 1'b0;
+      underflow_flag = 1'b0;
+      underflow_conn = 0;
       abort_last_conn = 0;
       foreach (live[handle]) begin
         handle_busy[handle] = 1'b0;
@@ -1157,13 +1161,20 @@
       note($sformatf("model: PDU on tuser %0d DATAO %0d DATAL %0d dropped, cause %0d", p.tuser, p.datao, p.datal, cause));
     endfunction
 
+    // An underflow leaves the count at zero. The flag keeps the connection of the first underflow after
+    // it was last clear.
     function automatic void debit(int conn, int amount);
       if (amount > conn_out[conn]) begin
         if (!fatal)
           note($sformatf("model: window underflow on connection %0d (%0d outstanding, debit %0d)", conn, conn_out[conn], amount));
         fatal = 1'b1;
+        if (!underflow_flag)
+          underflow_conn = conn;
+        underflow_flag = 1'b1;
+        conn_out[conn] = 0;
+      end else begin
+        conn_out[conn] = conn_out[conn] - amount;
       end
-      conn_out[conn] = (conn_out[conn] - amount) & 24'hFF_FFFF;
     endfunction
 
     function automatic void abort_conn(int conn);
--- a/tb/rds_tb_tests.svh
+++ b/tb/rds_tb_tests.svh
@@ -780,6 +780,23 @@
       check_registers(name);
     endtask
 
+    // A range failure of 1024 bytes on the only segment, of 512 bytes, of a connection
+    task automatic underflow_case(input int conn, input int queue);
+      Command cmd;
+      Segment seg;
+      conn_config(conn, 65536, 1'b1);
+      queue_config(queue, conn, -1, -1, -1, 0);
+      target_hold_new = 1'b1;
+      cmd = new_cmd(queue, 512, conn);
+      wait_accepted(400);
+      wait_segment(cmd, 0, seg);
+      untarget(seg);
+      target_hold_new = 1'b0;
+      void'(send_pdu(seg, 0, 1024, FAULT_NONE, 1'b0, 0, 0));
+      wait_pdus_sent(1000);
+      drain(4000, $sformatf("window underflow on connection %0d", conn));
+    endtask
+
     task automatic test_errors();
       Segment segs [$];
       Segment seg;
@@ -979,11 +996,32 @@
       if (vif.ahb_irq !== 1'b1)
         fail("ahb_irq low with FATAL set and IRQ_ENABLE set again");
 
+      // The count reads zero once the abort has run, so the connection takes its whole window.
+      window_free(10, 9, "count after the underflow");
+
+      // A second underflow leaves the flag with the first connection. Writing 0 to bit 31 keeps the flag,
+      // and writing 1 clears it while FATAL, STATUS and ahb_irq stay. The next underflow sets it again.
+      reg_expect(REG_UNDERFLOW_INFO, 32'h8000_000A, "UNDERFLOW_INFO after an underflow on connection 10");
+      underflow_case(13, 11);
+      reg_expect(REG_UNDERFLOW_INFO, 32'h8000_000A, "UNDERFLOW_INFO after a second underflow");
+      reg_write(REG_UNDERFLOW_INFO, 32'h7FFF_FFFF);
+      reg_expect(REG_UNDERFLOW_INFO, 32'h8000_000A, "UNDERFLOW_INFO after a write of 0 to bit 31");
+      reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
+      reg_expect(REG_UNDERFLOW_INFO, 32'h0000_000A, "UNDERFLOW_INFO after its clear");
+      wait_ahb(16);
+      if (vif.ahb_irq !== 1'b1)
+        fail("ahb_irq low after UNDERFLOW_INFO was cleared, with FATAL set");
+      check_registers("underflow flag cleared");
+      underflow_case(14, 12);
+      reg_expect(REG_UNDERFLOW_INFO, 32'h8000_000E, "UNDERFLOW_INFO after an underflow on connection 14");
+      check_registers("underflow after the clear");
+
       // software must reset the core after an underflow
       core_reset(16);
       wait_ahb(16);
       if (vif.ahb_irq !== 1'b0)
         fail("ahb_irq high after the core reset cleared FATAL");
+      reg_expect(REG_UNDERFLOW_INFO, 32'h0, "UNDERFLOW_INFO after core reset");
       check_registers("after core reset");
       tag_fill_check();
       check_registers("errors end");
