--- a/tb/rds_tb_ahb.svh
+++ b/tb/rds_tb_ahb.svh
@@ -273,6 +273,9 @@
             abort_conn(conn);
           conn_abort_pend[conn] = 1'b0;
         end
+      end else if (addr == REG_UNDERFLOW_INFO) begin
+        if (data[31])
+          underflow_flag = 1'b0;
       end else if (addr == REG_CONN_SELECT) begin
         conn_select = data[6:0];
       end else if (addr == REG_CONN_CONFIG) begin
@@ -389,7 +392,7 @@
       reg_expect(REG_ABORTS, cnt_aborts, {where, ": ABORTS"});
       reg_expect(REG_PDUS, cnt_pdus, {where, ": PDUS"});
       reg_expect(REG_FATAL, {31'b0, fatal}, {where, ": FATAL"});
-      reg_expect(REG_UNDERFLOW_INFO, 32'h0, {where, ": UNDERFLOW_INFO"});
+      reg_expect(REG_UNDERFLOW_INFO, {underflow_flag, 24'b0, 7'(underflow_conn)}, {where, ": UNDERFLOW_INFO"});
       reg_expect(REG_ERR_INFO, err_info, {where, ": ERR_INFO"});
       reg_read(REG_STATUS, status);
       if (status !== {29'b0, 1'b0, fatal, 1'b0})
@@ -418,7 +421,7 @@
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
@@ -60,6 +60,8 @@
     int err_info_arrival = 0;
     realtime core_reset_time = 0;
     bit fatal = 1'b0;
+    bit underflow_flag = 1'b0;    // UNDERFLOW_INFO
+    int underflow_conn = 0;
     int abort_last_conn = 0;
 
     // commands and parents
@@ -213,6 +215,8 @@
       err_info = '0;
       err_info_arrival = 0;
       fatal = 1'b0;
+      underflow_flag = 1'b0;
+      underflow_conn = 0;
       abort_last_conn = 0;
       foreach (live[handle]) begin
         handle_busy[handle] = 1'b0;
@@ -1173,13 +1177,20 @@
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
@@ -788,6 +788,23 @@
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
@@ -989,11 +1006,32 @@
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
@@ -2291,6 +2329,279 @@
       check_registers("connections end");
     endtask
 
+    // UNDERFLOW ECO
+    // Each read here is one segment of 20 bytes on a connection alone in its queue. A PDU of 32 bytes at DATAO 0
+    // then fails the range check, debits more than the count and takes two beats.
+    localparam int UNDERFLOW_SEGMENT = 20;
+
+    // a read on the connection, enabled again if an abort took it, with its data held back
+    task automatic underflow_segment(input int conn, input int queue, output Segment seg);
+      Command cmd;
+      if (!conn_en[conn]) begin
+        wait_abort_idle(50);
+        conn_config(conn, 65536, 1'b1);
+      end
+      cmd = new_cmd(queue, UNDERFLOW_SEGMENT, test_rng.range(0, 31));
+      wait_accepted(100);
+      wait_segment(cmd, 0, seg);
+      untarget(seg);
+    endtask
+
+    function automatic Pdu overrun(Segment seg);
+      Pdu p;
+      p = make_pdu(seg, 0, seg.seglen + 12);
+      p.build(test_rng);
+      return p;
+    endfunction
+
+    task automatic underflow_on(input int conn, input int queue);
+      Segment seg;
+      underflow_segment(conn, queue, seg);
+      pdu_q.push_back(overrun(seg));
+      wait_pdus_sent(500);
+      drain(2000, $sformatf("underflow on connection %0d", conn));
+    endtask
+
+    task automatic info_expect(input bit flag, input int conn, input string what);
+      reg_expect(REG_UNDERFLOW_INFO, {flag, 24'b0, 7'(conn)}, {"UNDERFLOW_INFO ", what});
+    endtask
+
+    // AHB cycles in the common period of the two clocks, after which their edges fall alike again
+    function automatic int common_period_ahb();
+      int core_ps;
+      int ahb_ps;
+      int low;
+      int high;
+      int rest;
+      core_ps = 2 * int'($floor(core_period_ns * 500.0 + 0.5));
+      ahb_ps = 2 * int'($floor(ahb_period_ns * 500.0 + 0.5));
+      high = core_ps;
+      low = ahb_ps;
+      while (low != 0) begin
+        rest = high % low;
+        high = low;
+        low = rest;
+      end
+      return core_ps / high;
+    endfunction
+
+    // A clear of the flag at a fixed point of the clocks' common period, so that the crossing takes the same
+    // number of core cycles every time, and an overrun on new_conn offered offset core cycles after it
+    task automatic clear_against(input int new_conn, input int queue, input int offset, output bit [31:0] info);
+      Segment seg;
+      Pdu p;
+      AhbReq clear;
+      underflow_segment(new_conn, queue, seg);
+      p = overrun(seg);
+      wait_ahb(16);
+      while (ahb_cyc % common_period_ahb() != 0)
+        wait_ahb(1);
+      ahb_post(REG_UNDERFLOW_INFO, 1'b1, 32'h8000_0000, 3'd2, clear);
+      wait_core(offset);
+      pdu_q.push_back(p);
+      ahb_wait(clear);
+      if (clear.resp != RESP_OKAY)
+        fail($sformatf("clear of UNDERFLOW_INFO got response %0d", clear.resp));
+      wait_pdus_sent(500);
+      drain(2000, "clear against an underflow");
+      reg_read(REG_UNDERFLOW_INFO, info);
+    endtask
+
+    // Sweeps clear_against over the offsets. The flag is set, or clear, with old_conn before each clear. Every
+    // outcome must be one that an order of the two allows, and the outcome must change exactly once, from the
+    // underflow ahead of the clear to the underflow at or after it, so both occur.
+    task automatic clear_sweep(input bit flag_before, input int old_conn, input int old_queue, input int new_conn,
+                               input int new_queue, input int first, input int last);
+      bit [31:0] info;
+      bit ahead;
+      bit previous;
+      int changes;
+      int meet;
+      string name;
+      name = flag_before ? "flag set" : "flag clear";
+      changes = 0;
+      meet = -1;
+      for (int offset = first; offset <= last; offset++) begin
+        reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
+        underflow_on(old_conn, old_queue);
+        if (!flag_before)
+          reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
+        info_expect(flag_before, old_conn, $sformatf("before the clear at offset %0d", offset));
+
+        clear_against(new_conn, new_queue, offset, info);
+        note($sformatf("%s: offset %0d reads %h", name, offset, info));
+        if (info === {1'b1, 24'b0, 7'(new_conn)})
+          ahead = 1'b0;
+        else if (info === {1'b0, 24'b0, 7'(flag_before ? old_conn : new_conn)})
+          ahead = 1'b1;
+        else
+          fail($sformatf("%s: UNDERFLOW_INFO reads %h after a clear and an underflow on connection %0d at offset %0d, flag %0d on connection %0d before",
+                         name, info, new_conn, offset, flag_before, old_conn));
+        if (offset > first && ahead != previous) begin
+          changes++;
+          meet = offset;
+        end
+        previous = ahead;
+        if (offset == first && !ahead)
+          fail($sformatf("%s: the underflow at offset %0d is not ahead of the clear", name, offset));
+        // The bench cannot know which came first, so its reference takes what was read.
+        underflow_flag = info[31];
+        underflow_conn = info[6:0];
+      end
+      if (changes != 1 || previous)
+        fail($sformatf("%s: the outcome changes %0d times over offsets %0d to %0d and ends with the underflow %s the clear",
+                       name, changes, first, last, previous ? "ahead of" : "at or after"));
+      $display("rds_tb: underflow: %s: the clear meets the underflow at offset %0d", name, meet);
+    endtask
+
+    task automatic test_underflow();
+      Segment segs [$];
+      Segment seg;
+      Segment other;
+      Command cmd;
+      Command behind;
+      int conns [3];
+      int queues [3];
+      fresh("underflow");
+      target_auto = 1'b0;
+      conns = '{42, 21, num_conn - 1};
+      queues = '{1, 2, 3};
+      for (int i = 0; i < 3; i++) begin
+        conn_config(conns[i], 65536, 1'b1);
+        queue_config(queues[i], conns[i], -1, -1, -1, 0);
+      end
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      info_expect(1'b0, 0, "after reset");
+      reg_write(REG_UNDERFLOW_INFO, 32'hFFFF_FFFF);
+      info_expect(1'b0, 0, "after a write with the flag clear");
+
+      // CLAMP
+      // The overrun and a good PDU of the same segment right behind it. The second header is dropped as a lookup
+      // failure, because the first one requested an abort, so nothing reads the count before the abort sets it
+      // to zero. A clamp and a wrap therefore look alike at the ports, and the window that follows shows only
+      // that the count starts from zero.
+      $display("rds_tb: underflow: clamp");
+      underflow_segment(conns[0], queues[0], seg);
+      pdu_q.push_back(overrun(seg));
+      void'(send_pdu(seg, 0, UNDERFLOW_SEGMENT, FAULT_NONE, 1'b0, 0, 0));
+      wait_pdus_sent(500);
+      drain(2000, "overrun and a header behind it");
+      info_expect(1'b1, conns[0], "after an underflow");
+      reg_expect(REG_ERR_INFO, {1'b1, 20'b0, 3'(CAUSE_LOOKUP), 1'b0, 7'(conns[0])}, "ERR_INFO after the header behind the overrun");
+      check_registers("overrun and a header behind it");
+      reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
+      info_expect(1'b0, conns[0], "after its clear");
+
+      // CREDITS AFTER THE CLAMP
+      // A window of 2048 takes four segments of 512 and holds the fifth back until 512 bytes have been
+      // debited, not 511, so the count rose from zero and falls by each debit.
+      $display("rds_tb: underflow: credits after the clamp");
+      wait_abort_idle(50);
+      conn_config(conns[0], 2048, 1'b1);
+      mark_subs();
+      cmd = new_cmd(queues[0], 2048, 3);
+      behind = new_cmd(queues[0], 512, 9);
+      wait_accepted(100);
+      wait_subs(4, 300);
+      for (int offset = 0; offset < 2048; offset += 512) begin
+        wait_segment(cmd, offset, seg);
+        untarget(seg);
+        segs.push_back(seg);
+      end
+      wait_core(60);
+      if (stat_subs != sub_mark + 4)
+        fail($sformatf("%0d sub-commands for 2048 bytes in a window of 2048 after the clamp", stat_subs - sub_mark));
+      void'(send_pdu(segs[0], 0, 511, FAULT_NONE, 1'b0, 0, 0));
+      wait_pdus_sent(500);
+      wait_core(60);
+      if (stat_subs != sub_mark + 4)
+        fail("a fifth segment issued with 1537 bytes outstanding in a window of 2048");
+      void'(send_pdu(segs[0], 511, 1, FAULT_NONE, 1'b0, 0, 0));
+      wait_pdus_sent(500);
+      wait_subs(5, 200);
+      wait_segment(behind, 0, seg);
+      untarget(seg);
+      segs.push_back(seg);
+      foreach (segs[i])
+        send_rest(segs[i], 200);
+      drain(4000, "credits after the clamp");
+      if (!cmd.completed || !plain(cmd) || !behind.completed || !plain(behind))
+        fail("reads after the clamp did not complete cleanly");
+      info_expect(1'b0, conns[0], "after the debits of the new segments");
+      check_registers("credits after the clamp");
+
+      // FLAG AND CONNECTION
+      // Later underflows leave the first connection, a write of 0 to bit 31 keeps the flag, and so does an AHB
+      // reset. A write of 1 clears it, while FATAL and ahb_irq stay.
+      $display("rds_tb: underflow: flag and connection");
+      underflow_on(conns[1], queues[1]);
+      info_expect(1'b1, conns[1], "after an underflow");
+      underflow_on(conns[2], queues[2]);
+      info_expect(1'b1, conns[1], "after a second underflow");
+      underflow_on(conns[0], queues[0]);
+      info_expect(1'b1, conns[1], "after a third underflow");
+      reg_write(REG_UNDERFLOW_INFO, 32'h7FFF_FFFF);
+      info_expect(1'b1, conns[1], "after a write of 0 to bit 31");
+      assert_ahb_reset();
+      wait_ahb(4);
+      release_ahb_reset();
+      wait_ahb(4);
+      info_expect(1'b1, conns[1], "after an AHB reset");
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
+      info_expect(1'b0, conns[1], "after a write of 1 to bit 31");
+      reg_expect(REG_FATAL, 32'h1, "FATAL after UNDERFLOW_INFO was cleared");
+      wait_ahb(16);
+      if (vif.ahb_irq !== 1'b1)
+        fail("ahb_irq low after UNDERFLOW_INFO was cleared, with FATAL and IRQ_ENABLE set");
+      reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
+      info_expect(1'b0, conns[1], "after a second clear");
+      underflow_on(conns[2], queues[2]);
+      info_expect(1'b1, conns[2], "after an underflow once cleared");
+      reg_write(REG_UNDERFLOW_INFO, 32'hFFFF_FFFF);
+      info_expect(1'b0, conns[2], "after a write of all ones");
+      check_registers("flag and connection");
+
+      // TWO CONNECTIONS
+      // Overruns on two connections with their headers back to back, in both orders
+      $display("rds_tb: underflow: two connections");
+      for (int order = 0; order < 2; order++) begin
+        int first;
+        int second;
+        first = order;
+        second = 1 - order;
+        underflow_segment(conns[first], queues[first], seg);
+        underflow_segment(conns[second], queues[second], other);
+        pdu_q.push_back(overrun(seg));
+        pdu_q.push_back(overrun(other));
+        wait_pdus_sent(500);
+        drain(2000, "overruns on two connections");
+        info_expect(1'b1, conns[first], "after underflows on two connections");
+        reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
+        info_expect(1'b0, conns[first], "after the clear of two underflows");
+        underflow_on(conns[second], queues[second]);
+        info_expect(1'b1, conns[second], "after an underflow on the second connection");
+        reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
+      end
+      check_registers("two connections");
+
+      // CLEAR AND UNDERFLOW IN ONE CYCLE
+      $display("rds_tb: underflow: clear and underflow in one cycle");
+      pol_ahb_noise = 0;
+      clear_sweep(1'b1, conns[0], queues[0], conns[1], queues[1], 0, 11);
+      clear_sweep(1'b0, conns[0], queues[0], conns[1], queues[1], 0, 11);
+      pol_ahb_noise = 10;
+      check_registers("clear and underflow in one cycle");
+
+      // A core reset clears the flag, the connection and FATAL.
+      core_reset(16);
+      wait_ahb(16);
+      if (vif.ahb_irq !== 1'b0)
+        fail("ahb_irq high after the core reset cleared FATAL");
+      info_expect(1'b0, 0, "after core reset");
+      check_registers("underflow end");
+    endtask
+
     // DISPATCH
     function automatic real test_watchdog_ns(string name);
       case (name)
@@ -2301,6 +2612,7 @@
         "errors": return 120000.0;
         "connections": return 150000.0;
         "directed": return 300000.0;
+        "underflow": return 30000.0;
         default: return 40000.0;
       endcase
     endfunction
@@ -2334,6 +2646,7 @@
         "ahb_reset_exit": test_ahb_reset_exit();
         "ahb_reset_ready": test_ahb_reset_ready();
         "connections": test_connections();
+        "underflow": test_underflow();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
