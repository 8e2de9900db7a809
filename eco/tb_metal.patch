--- a/tb/rds_tb_ahb.svh
+++ b/tb/rds_tb_ahb.svh
@@ -14,6 +14,10 @@
     bit irq_expected = 1'b0;
     int irq_change_cycle = 0;
     bit irq_reported = 1'b0;
+    bit irq_unknown = 1'b0;       // FATAL raced by a clear, until a read settles it
+    bit irq_logging = 1'b0;
+    realtime irq_log_edge [$];    // ahb_hclk edges and the ahb_irq value that each samples
+    bit irq_log_value [$];
     int pol_ahb_noise = 10;
     int pol_other_ready = 60;
     int ahb_hold_ticks = 0;       // ticks of hready held low by another slave, across a reset's end
@@ -206,8 +210,12 @@
 
     function automatic void irq_check();
       bit expected;
+      if (irq_logging) begin
+        irq_log_edge.push_back($realtime - ahb_quarter_ns() + ahb_cycle_ns());
+        irq_log_value.push_back(vif.ahb_irq === 1'b1);
+      end
       expected = fatal && irq_enable;
-      if (expected != irq_expected) begin
+      if (expected != irq_expected || irq_unknown) begin
         irq_expected = expected;
         irq_change_cycle = ahb_cyc;
         irq_reported = 1'b0;
@@ -218,6 +226,23 @@
       end
     endfunction
 
+    // Clock periods as the module rounds them
+    function automatic real ahb_cycle_ns();
+      return 2.0 * $floor(ahb_period_ns * 500.0 + 0.5) / 1000.0;
+    endfunction
+
+    function automatic real ahb_quarter_ns();
+      return $floor(ahb_period_ns * 250.0 + 0.5) / 1000.0;
+    endfunction
+
+    function automatic real core_cycle_ns();
+      return 2.0 * $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
+    endfunction
+
+    function automatic real core_quarter_ns();
+      return $floor(core_period_ns * 250.0 + 0.5) / 1000.0;
+    endfunction
+
     function automatic bit core_register(bit [11:0] addr);
       return addr >= 12'h010 && addr < 12'h200;
     endfunction
@@ -274,8 +299,13 @@
           conn_abort_pend[conn] = 1'b0;
         end
       end else if (addr == REG_UNDERFLOW_INFO) begin
-        if (data[31])
+        if (data[31]) begin
           underflow_flag = 1'b0;
+          fatal = 1'b0;
+        end
+      end else if (addr == REG_ERR_INFO) begin
+        if (data[31])
+          err_info[31] = 1'b0;
       end else if (addr == REG_CONN_SELECT) begin
         conn_select = data[6:0];
       end else if (addr == REG_CONN_CONFIG) begin
--- a/tb/rds_tb_core.svh
+++ b/tb/rds_tb_core.svh
@@ -1242,6 +1242,8 @@
       Segment seg;
       stat_pdus++;
       p.arrival = stat_pdus;
+      p.header_cycle = cyc;
+      p.header_time = $realtime;
       conn = p.tuser;
       if (verbose > 1)
         note($sformatf("header: tuser %0d CID %h DATAO %0d DATAL %0d fault %s", p.tuser, p.cccid, p.datao, p.datal, p.fault.name()));
--- a/tb/rds_tb_pkg.sv
+++ b/tb/rds_tb_pkg.sv
@@ -5,6 +5,13 @@
   // ABORT TIMING
   localparam int ABORT_LOST_EDGES = 20;  // header acceptance to the first completion of a walked entry
 
+  // FLAG TIMING
+  // A range failure is registered at edge 3 and its drop event at edge 4, so ERR_INFO takes the drop at edge 5. The
+  // borrow of its debit is registered with the debit at edge 5, so FATAL and UNDERFLOW_INFO take the underflow at
+  // edge 6.
+  localparam int ERR_INFO_EDGES = 5;    // header acceptance to the edge that writes ERR_INFO
+  localparam int FATAL_EDGES    = 6;    // header acceptance to the edge that sets FATAL bit 0
+
   // REGISTER MAP
   localparam bit [11:0] REG_ID             = 12'h000;
   localparam bit [11:0] REG_PARAM          = 12'h004;
@@ -226,6 +233,8 @@
     int abort_conn = -1;
     Command cmd;
     int lines;
+    int header_cycle;
+    realtime header_time;   // tick before the edge that accepts the header
 
     function int plen_field();
       return datal + 32;
--- a/tb/rds_tb_tests.svh
+++ b/tb/rds_tb_tests.svh
@@ -1010,23 +1010,34 @@
       window_free(10, 9, "count after the underflow");
 
       // A second underflow leaves the flag with the first connection. Writing 0 to bit 31 keeps the flag,
-      // and writing 1 clears it while FATAL, STATUS and ahb_irq stay. The next underflow sets it again.
+      // and writing 1 clears it together with FATAL, STATUS bit 1 and ahb_irq. The next underflow sets them again.
       reg_expect(REG_UNDERFLOW_INFO, 32'h8000_000A, "UNDERFLOW_INFO after an underflow on connection 10");
       underflow_case(13, 11);
       reg_expect(REG_UNDERFLOW_INFO, 32'h8000_000A, "UNDERFLOW_INFO after a second underflow");
       reg_write(REG_UNDERFLOW_INFO, 32'h7FFF_FFFF);
       reg_expect(REG_UNDERFLOW_INFO, 32'h8000_000A, "UNDERFLOW_INFO after a write of 0 to bit 31");
+      reg_expect(REG_FATAL, 32'h1, "FATAL after a write of 0 to UNDERFLOW_INFO bit 31");
       reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
       reg_expect(REG_UNDERFLOW_INFO, 32'h0000_000A, "UNDERFLOW_INFO after its clear");
-      wait_ahb(16);
-      if (vif.ahb_irq !== 1'b1)
-        fail("ahb_irq low after UNDERFLOW_INFO was cleared, with FATAL set");
+      reg_expect(REG_FATAL, 32'h0, "FATAL after UNDERFLOW_INFO was cleared");
+      if (vif.ahb_irq !== 1'b0)
+        fail("ahb_irq high after UNDERFLOW_INFO was cleared");
       check_registers("underflow flag cleared");
       underflow_case(14, 12);
       reg_expect(REG_UNDERFLOW_INFO, 32'h8000_000E, "UNDERFLOW_INFO after an underflow on connection 14");
+      wait_ahb(16);
+      if (vif.ahb_irq !== 1'b1)
+        fail("ahb_irq low after an underflow that followed the clear");
       check_registers("underflow after the clear");
 
-      // software must reset the core after an underflow
+      // The range failure's drop is in ERR_INFO, whose bit 31 only a write of 1 clears.
+      reg_write(REG_ERR_INFO, 32'h7FFF_FFFF);
+      reg_expect(REG_ERR_INFO, {1'b1, 20'b0, 3'(CAUSE_RANGE), 1'b0, 7'd14}, "ERR_INFO after a write of 0 to bit 31");
+      reg_write(REG_ERR_INFO, 32'h8000_0000);
+      reg_expect(REG_ERR_INFO, {1'b0, 20'b0, 3'(CAUSE_RANGE), 1'b0, 7'd14}, "ERR_INFO after its clear");
+      check_registers("ERR_INFO cleared");
+
+      // A core reset clears FATAL, the flag and ERR_INFO
       core_reset(16);
       wait_ahb(16);
       if (vif.ahb_irq !== 1'b0)
@@ -2385,38 +2396,60 @@
       return core_ps / high;
     endfunction
 
-    // A clear of the flag at a fixed point of the clocks' common period, so that the crossing takes the same
-    // number of core cycles every time, and an overrun on new_conn offered offset core cycles after it
-    task automatic clear_against(input int new_conn, input int queue, input int offset, output bit [31:0] info);
+    // Times that come out of a subtraction, compared within half a picosecond
+    function automatic bit same_time(realtime first_ns, realtime second_ns);
+      return first_ns - second_ns < 0.0005 && second_ns - first_ns < 0.0005;
+    endfunction
+
+    // Header and address phase of every race, from the cycle of the clear's post. Each race must repeat them.
+    int race_lead = -1;
+    realtime race_start = -1.0;
+
+    // A clear at a fixed point of the clocks' common period, so that the crossing takes the same number of core
+    // cycles every time, and an overrun on new_conn offered offset core cycles after it. A clear of UNDERFLOW_INFO
+    // leaves FATAL and ahb_irq open until the caller has read them.
+    task automatic clear_against(input bit [11:0] addr, input int new_conn, input int queue, input int offset);
       Segment seg;
       Pdu p;
       AhbReq clear;
+      int post_cycle;
+      realtime post_time;
       underflow_segment(new_conn, queue, seg);
       p = overrun(seg);
       wait_ahb(16);
       while (ahb_cyc % common_period_ahb() != 0)
         wait_ahb(1);
-      ahb_post(REG_UNDERFLOW_INFO, 1'b1, 32'h8000_0000, 3'd2, clear);
+      irq_unknown = addr == REG_UNDERFLOW_INFO;
+      post_cycle = cyc;
+      post_time = $realtime;
+      ahb_post(addr, 1'b1, 32'h8000_0000, 3'd2, clear);
       wait_core(offset);
       pdu_q.push_back(p);
       ahb_wait(clear);
       if (clear.resp != RESP_OKAY)
-        fail($sformatf("clear of UNDERFLOW_INFO got response %0d", clear.resp));
+        fail($sformatf("clear of %h got response %0d", addr, clear.resp));
       wait_pdus_sent(500);
       drain(2000, "clear against an underflow");
-      reg_read(REG_UNDERFLOW_INFO, info);
+
+      if (race_lead < 0) begin
+        race_lead = p.header_cycle - post_cycle - offset;
+        race_start = clear.start_time - post_time;
+      end else if (p.header_cycle - post_cycle - offset != race_lead || !same_time(clear.start_time - post_time, race_start)) begin
+        fail($sformatf("bench: race at offset %0d slipped, header %0d cycles and address phase %0.3f ns after the post",
+                       offset, p.header_cycle - post_cycle, clear.start_time - post_time));
+      end
     endtask
 
     // Sweeps clear_against over the offsets. The flag is set, or clear, with old_conn before each clear. Every
     // outcome must be one that an order of the two allows, and the outcome must change exactly once, from the
     // underflow ahead of the clear to the underflow at or after it, so both occur.
     task automatic clear_sweep(input bit flag_before, input int old_conn, input int old_queue, input int new_conn,
-                               input int new_queue, input int first, input int last);
+                               input int new_queue, input int first, input int last, output int meet);
       bit [31:0] info;
+      bit [31:0] value;
       bit ahead;
       bit previous;
       int changes;
-      int meet;
       string name;
       name = flag_before ? "flag set" : "flag clear";
       changes = 0;
@@ -2428,8 +2461,13 @@
           reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
         info_expect(flag_before, old_conn, $sformatf("before the clear at offset %0d", offset));
 
-        clear_against(new_conn, new_queue, offset, info);
+        clear_against(REG_UNDERFLOW_INFO, new_conn, new_queue, offset);
+        reg_read(REG_UNDERFLOW_INFO, info);
+        reg_read(REG_FATAL, value);
         note($sformatf("%s: offset %0d reads %h", name, offset, info));
+        if (value !== {31'b0, info[31]})
+          fail($sformatf("%s: FATAL reads %h and UNDERFLOW_INFO %h after a clear and an underflow at offset %0d", name,
+                         value, info, offset));
         if (info === {1'b1, 24'b0, 7'(new_conn)})
           ahead = 1'b0;
         else if (info === {1'b0, 24'b0, 7'(flag_before ? old_conn : new_conn)})
@@ -2447,6 +2485,8 @@
         // The bench cannot know which came first, so its reference takes what was read.
         underflow_flag = info[31];
         underflow_conn = info[6:0];
+        fatal = info[31];
+        irq_unknown = 1'b0;
       end
       if (changes != 1 || previous)
         fail($sformatf("%s: the outcome changes %0d times over offsets %0d to %0d and ends with the underflow %s the clear",
@@ -2462,6 +2502,7 @@
       Command behind;
       int conns [3];
       int queues [3];
+      int meet;
       fresh("underflow");
       target_auto = 1'b0;
       conns = '{42, 21, num_conn - 1};
@@ -2532,7 +2573,7 @@
 
       // FLAG AND CONNECTION
       // Later underflows leave the first connection, a write of 0 to bit 31 keeps the flag, and so does an AHB
-      // reset. A write of 1 clears it, while FATAL and ahb_irq stay.
+      // reset. A write of 1 clears it together with FATAL and ahb_irq.
       $display("rds_tb: underflow: flag and connection");
       underflow_on(conns[1], queues[1]);
       info_expect(1'b1, conns[1], "after an underflow");
@@ -2550,10 +2591,9 @@
       reg_write(REG_IRQ_ENABLE, 32'h1);
       reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
       info_expect(1'b0, conns[1], "after a write of 1 to bit 31");
-      reg_expect(REG_FATAL, 32'h1, "FATAL after UNDERFLOW_INFO was cleared");
-      wait_ahb(16);
-      if (vif.ahb_irq !== 1'b1)
-        fail("ahb_irq low after UNDERFLOW_INFO was cleared, with FATAL and IRQ_ENABLE set");
+      reg_expect(REG_FATAL, 32'h0, "FATAL after UNDERFLOW_INFO was cleared");
+      if (vif.ahb_irq !== 1'b0)
+        fail("ahb_irq high after UNDERFLOW_INFO was cleared, with IRQ_ENABLE set");
       reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
       info_expect(1'b0, conns[1], "after a second clear");
       underflow_on(conns[2], queues[2]);
@@ -2588,8 +2628,8 @@
       // CLEAR AND UNDERFLOW IN ONE CYCLE
       $display("rds_tb: underflow: clear and underflow in one cycle");
       pol_ahb_noise = 0;
-      clear_sweep(1'b1, conns[0], queues[0], conns[1], queues[1], 0, 11);
-      clear_sweep(1'b0, conns[0], queues[0], conns[1], queues[1], 0, 11);
+      clear_sweep(1'b1, conns[0], queues[0], conns[1], queues[1], 0, 11, meet);
+      clear_sweep(1'b0, conns[0], queues[0], conns[1], queues[1], 0, 11, meet);
       pol_ahb_noise = 10;
       check_registers("clear and underflow in one cycle");
 
@@ -2602,6 +2642,472 @@
       check_registers("underflow end");
     endtask
 
+    // METAL REVISION
+    // A header on a connection that holds no entry, dropped as a lookup failure, without an abort while the
+    // connection is disabled
+    function automatic Pdu stray(int conn);
+      Pdu p;
+      p = new;
+      p.tuser = conn;
+      p.cccid = 16'(test_rng.next());
+      p.datal = 40;
+      p.serial = next_serial++;
+      p.flags_extra = 8'(test_rng.next());
+      p.build(test_rng);
+      return p;
+    endfunction
+
+    task automatic drop_on(input int conn);
+      pdu_q.push_back(stray(conn));
+      wait_pdus_sent(500);
+      wait_core(20);
+    endtask
+
+    task automatic err_expect(input bit valid, input int cause, input int conn, input string what);
+      reg_expect(REG_ERR_INFO, {valid, 20'b0, 3'(cause), 1'b0, 7'(conn)}, {"ERR_INFO ", what});
+    endtask
+
+    task automatic fatal_expect(input bit value, input string what);
+      bit [31:0] status;
+      reg_expect(REG_FATAL, {31'b0, value}, {"FATAL ", what});
+      reg_read(REG_STATUS, status);
+      if (status[1] !== value)
+        fail($sformatf("STATUS %s reads %h with FATAL %0d", what, status, value));
+    endtask
+
+    function automatic void irq_log_start();
+      irq_log_edge.delete();
+      irq_log_value.delete();
+      irq_logging = 1'b1;
+    endfunction
+
+    // ahb_hclk edges after time_ns up to and including edge_ns, or zero for an edge before time_ns
+    function automatic int edges_since(realtime time_ns, realtime edge_ns);
+      if (edge_ns < time_ns)
+        return 0;
+      return int'($floor((edge_ns - time_ns) / ahb_cycle_ns() + 0.0001)) + 1;
+    endfunction
+
+    function automatic realtime address_edge(AhbReq req);
+      return req.start_time - ahb_quarter_ns() + ahb_cycle_ns();
+    endfunction
+
+    // INTERRUPT RISE
+    // An underflow on conn under back-to-back STATUS reads. Counted in ahb_hclk edges from the core_clk edge that
+    // sets FATAL, a read addressed at the fourth edge or later must show STATUS bit 1, and ahb_irq must be high
+    // after the fourth edge. Both bounds leave one edge for a synchronizer that resolves late. Neither may rise
+    // before that core edge.
+    task automatic fatal_rise(input int conn, input int queue, input string where);
+      Segment seg;
+      Pdu p;
+      AhbReq reads [$];
+      AhbReq req;
+      realtime fatal_time;
+      int edges;
+      int early_reads;
+      int late_reads;
+      int early_samples;
+      int late_samples;
+      int status_edge;
+      int irq_edge;
+      if (fatal)
+        fail($sformatf("bench: %s: FATAL already set before the underflow", where));
+      underflow_segment(conn, queue, seg);
+      p = overrun(seg);
+      pol_ahb_noise = 0;
+      wait_ahb(4);
+      irq_log_start();
+      for (int i = 0; i < 24; i++) begin
+        ahb_post(REG_STATUS, 1'b0, 32'h0, 3'd2, req);
+        reads.push_back(req);
+      end
+      wait_ahb(4);
+      pdu_q.push_back(p);
+      ahb_wait(reads[reads.size() - 1]);
+      wait_ahb(2);
+      irq_logging = 1'b0;
+      pol_ahb_noise = 10;
+
+      fatal_time = p.header_time - core_quarter_ns() + (FATAL_EDGES + 1) * core_cycle_ns();
+      early_reads = 0;
+      late_reads = 0;
+      status_edge = -1;
+      irq_edge = -1;
+      foreach (reads[i]) begin
+        edges = edges_since(fatal_time, address_edge(reads[i]));
+        if (status_edge < 0 && reads[i].rdata[1] === 1'b1)
+          status_edge = edges;
+        if (reads[i].resp != RESP_OKAY) begin
+          fail($sformatf("%s: STATUS read got response %0d", where, reads[i].resp));
+        end else if (edges == 0) begin
+          early_reads++;
+          if (reads[i].rdata[1] !== 1'b0)
+            fail($sformatf("%s: STATUS reads %h before the edge that sets FATAL", where, reads[i].rdata));
+        end else if (edges >= 4) begin
+          late_reads++;
+          if (reads[i].rdata[1] !== 1'b1)
+            fail($sformatf("%s: STATUS reads %h with its address phase at edge %0d after FATAL was set", where,
+                           reads[i].rdata, edges));
+        end
+      end
+      early_samples = 0;
+      late_samples = 0;
+      foreach (irq_log_edge[i]) begin
+        edges = edges_since(fatal_time, irq_log_edge[i]);
+        if (irq_edge < 0 && irq_log_value[i])
+          irq_edge = edges - 1;
+        if (edges == 0) begin
+          early_samples++;
+          if (irq_log_value[i])
+            fail($sformatf("%s: ahb_irq high at an edge before FATAL was set", where));
+        end else if (edges >= 5) begin
+          late_samples++;
+          if (!irq_log_value[i])
+            fail($sformatf("%s: ahb_irq low after edge %0d that followed FATAL, with IRQ_ENABLE set", where, edges - 1));
+        end
+      end
+      if (early_reads == 0 || late_reads == 0 || early_samples == 0 || late_samples == 0)
+        fail($sformatf("bench: %s: %0d and %0d reads, %0d and %0d ahb_irq samples before and after the rise", where,
+                       early_reads, late_reads, early_samples, late_samples));
+      if (!irq_enable)
+        fail($sformatf("bench: %s: IRQ_ENABLE clear over the rise", where));
+      $display("rds_tb: clear: %s: STATUS bit 1 first reads 1 at edge %0d and ahb_irq rises at edge %0d after FATAL",
+               where, status_edge, irq_edge);
+      wait_pdus_sent(500);
+      drain(2000, where);
+    endtask
+
+    // INTERRUPT FALL
+    // A clear of UNDERFLOW_INFO with STATUS reads right behind it, the first one with its address phase at the
+    // edge that completes the write. Every read must show STATUS bit 1 clear, and ahb_irq must be low at every
+    // edge after the completing edge.
+    task automatic fatal_fall(input bit [31:0] data, input string where);
+      AhbReq clear;
+      AhbReq reads [$];
+      AhbReq req;
+      realtime done_edge;
+      int after;
+      int last_high;
+      if (!fatal || !irq_enable)
+        fail($sformatf("bench: %s: FATAL %0d and IRQ_ENABLE %0d before the clear", where, fatal, irq_enable));
+      pol_ahb_noise = 0;
+      wait_ahb(4);
+      if (vif.ahb_irq !== 1'b1)
+        fail($sformatf("%s: ahb_irq low before the clear, with FATAL and IRQ_ENABLE set", where));
+      irq_log_start();
+      ahb_post(REG_UNDERFLOW_INFO, 1'b1, data, 3'd2, clear);
+      for (int i = 0; i < 8; i++) begin
+        ahb_post(REG_STATUS, 1'b0, 32'h0, 3'd2, req);
+        reads.push_back(req);
+      end
+      ahb_wait(reads[reads.size() - 1]);
+      wait_ahb(8);
+      irq_logging = 1'b0;
+      pol_ahb_noise = 10;
+
+      if (clear.resp != RESP_OKAY)
+        fail($sformatf("%s: clear of UNDERFLOW_INFO got response %0d", where, clear.resp));
+      done_edge = clear.end_time - ahb_quarter_ns() + ahb_cycle_ns();
+      if (!same_time(address_edge(reads[0]), done_edge))
+        fail($sformatf("bench: %s: first STATUS read at %0.3f ns, not at the completing edge %0.3f ns", where,
+                       address_edge(reads[0]), done_edge));
+      foreach (reads[i])
+        if (reads[i].resp != RESP_OKAY || reads[i].rdata[1] !== 1'b0)
+          fail($sformatf("%s: STATUS read %0d after the clearing write: response %0d data %h", where, i,
+                         reads[i].resp, reads[i].rdata));
+      after = 0;
+      last_high = 0;
+      foreach (irq_log_edge[i]) begin
+        if (irq_log_value[i])
+          last_high = edges_since(irq_log_edge[i], done_edge) - 1;
+        if (irq_log_edge[i] > done_edge + 0.0005) begin
+          after++;
+          if (irq_log_value[i])
+            fail($sformatf("%s: ahb_irq high at edge %0d after the clearing write completed", where,
+                           edges_since(done_edge, irq_log_edge[i]) - 1));
+        end
+      end
+      if (after < 8)
+        fail($sformatf("bench: %s: only %0d ahb_irq samples after the clear", where, after));
+      $display("rds_tb: clear: %s: ahb_irq last high %0d edges before the completing edge", where, last_high);
+    endtask
+
+    // Writes with bit 31 set to the words beside UNDERFLOW_INFO and ERR_INFO, and with bit 31 clear to both, which
+    // must leave FATAL, UNDERFLOW_INFO and ERR_INFO alone. spare_conn is enabled and idle, and the ABORT write takes it.
+    task automatic neighbour_writes(input int spare_conn, input string where);
+      reg_write(REG_UNDERFLOW_INFO, 32'h7FFF_FFFF);
+      reg_write(REG_ERR_INFO, 32'h7FFF_FFFF);
+      reg_write(REG_FATAL, 32'hFFFF_FFFF);
+      reg_write(REG_HDGST_ERRORS, 32'hFFFF_FFFF);
+      reg_write(REG_ABORT, {1'b1, 24'h0, 7'(spare_conn)});
+      wait_abort_idle(50);
+      check_registers(where);
+    endtask
+
+    // Sweeps a clear of ERR_INFO one core cycle at a time over an overrun on new_conn, with a lookup failure on
+    // stray_conn in ERR_INFO before each clear. The outcome must be one that an order of the two allows and must
+    // change exactly once.
+    task automatic err_sweep(input int stray_conn, input int new_conn, input int new_queue, input int first,
+                             input int last, output int meet);
+      bit [31:0] info;
+      bit [30:0] fields;
+      bit ahead;
+      bit previous;
+      int changes;
+      changes = 0;
+      meet = -1;
+      fields = {20'b0, 3'(CAUSE_RANGE), 1'b0, 7'(new_conn)};
+      for (int offset = first; offset <= last; offset++) begin
+        drop_on(stray_conn);
+        err_expect(1'b1, CAUSE_LOOKUP, stray_conn, $sformatf("before the clear at offset %0d", offset));
+
+        clear_against(REG_ERR_INFO, new_conn, new_queue, offset);
+        reg_read(REG_ERR_INFO, info);
+        note($sformatf("ERR_INFO race: offset %0d reads %h", offset, info));
+        if (info === {1'b1, fields})
+          ahead = 1'b0;
+        else if (info === {1'b0, fields})
+          ahead = 1'b1;
+        else
+          fail($sformatf("ERR_INFO reads %h after a clear and a range failure on connection %0d at offset %0d", info,
+                         new_conn, offset));
+        if (offset > first && ahead != previous) begin
+          changes++;
+          meet = offset;
+        end
+        previous = ahead;
+        if (offset == first && !ahead)
+          fail($sformatf("ERR_INFO race: the drop at offset %0d is not ahead of the clear", offset));
+        err_info = info;
+      end
+      if (changes != 1 || previous)
+        fail($sformatf("ERR_INFO race: the outcome changes %0d times over offsets %0d to %0d and ends with the drop %s the clear",
+                       changes, first, last, previous ? "ahead of" : "at or after"));
+      $display("rds_tb: clear: the ERR_INFO clear meets the drop at offset %0d", meet);
+    endtask
+
+    task automatic test_clear();
+      AhbReq cut;
+      AhbReq first_access;
+      bit [31:0] data;
+      int conns [4];
+      int queues [4];
+      int stray_conn;
+      int flag_meet;
+      int err_meet;
+      int tries;
+      fresh("clear");
+      target_auto = 1'b0;
+      conns = '{33, 34, 35, num_conn - 2};
+      queues = '{1, 2, 3, 4};
+      stray_conn = num_conn - 1;
+      for (int i = 0; i < 4; i++) begin
+        conn_config(conns[i], 65536, 1'b1);
+        queue_config(queues[i], conns[i], -1, -1, -1, 0);
+      end
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      fatal_expect(1'b0, "after reset");
+      err_expect(1'b0, 0, 0, "after reset");
+
+      // FATAL FOLLOWS THE FLAG
+      $display("rds_tb: clear: FATAL follows the flag");
+      fatal_rise(conns[0], queues[0], "first underflow");
+      info_expect(1'b1, conns[0], "after an underflow");
+      fatal_expect(1'b1, "after an underflow");
+      neighbour_writes(conns[3], "writes beside the flag");
+      if (vif.ahb_irq !== 1'b1)
+        fail("ahb_irq low after writes that must leave FATAL set");
+      fatal_fall(32'h8000_0000, "clear after the first underflow");
+      info_expect(1'b0, conns[0], "after its clear");
+      fatal_expect(1'b0, "after the clear of UNDERFLOW_INFO");
+      reg_write(REG_UNDERFLOW_INFO, 32'hFFFF_FFFF);
+      fatal_expect(1'b0, "after a clear with FATAL clear");
+      check_registers("FATAL follows the flag");
+
+      // CLEAR, ABORT END, ENABLE, UNDERFLOW AGAIN
+      $display("rds_tb: clear: interrupt after a clear and a second underflow");
+      fatal_rise(conns[1], queues[1], "underflow before the clear");
+      fatal_fall(32'hFFFF_FFFF, "clear of the underflow");
+      wait_abort_idle(50);
+      conn_config(conns[1], 65536, 1'b1);
+      wait_ahb(16);
+      if (vif.ahb_irq !== 1'b0)
+        fail("ahb_irq high after the clear, the abort's end and the connection's enable");
+      fatal_expect(1'b0, "after the connection was enabled again");
+      fatal_rise(conns[1], queues[1], "second underflow");
+      info_expect(1'b1, conns[1], "after the second underflow");
+      fatal_expect(1'b1, "after the second underflow");
+      check_registers("second underflow");
+
+      // ERR_INFO
+      // A clear of either register leaves the other one.
+      $display("rds_tb: clear: ERR_INFO");
+      drop_on(stray_conn);
+      err_expect(1'b1, CAUSE_LOOKUP, stray_conn, "after a lookup failure");
+      reg_write(REG_ERR_INFO, 32'h7FFF_FFFF);
+      err_expect(1'b1, CAUSE_LOOKUP, stray_conn, "after a write of 0 to bit 31");
+      reg_write(REG_ERR_INFO, 32'h8000_0000);
+      err_expect(1'b0, CAUSE_LOOKUP, stray_conn, "after a write of 1 to bit 31");
+      fatal_expect(1'b1, "after a clear of ERR_INFO");
+      info_expect(1'b1, conns[1], "after a clear of ERR_INFO");
+      drop_on(stray_conn);
+      neighbour_writes(conns[2], "writes beside ERR_INFO");
+      reg_write(REG_ERR_INFO, 32'hFFFF_FFFF);
+      err_expect(1'b0, CAUSE_LOOKUP, stray_conn, "after a write of all ones");
+      reg_write(REG_ERR_INFO, 32'h8000_0000);
+      err_expect(1'b0, CAUSE_LOOKUP, stray_conn, "after a clear with bit 31 clear");
+      drop_on(stray_conn);
+      reg_write(REG_UNDERFLOW_INFO, 32'h8000_0000);
+      err_expect(1'b1, CAUSE_LOOKUP, stray_conn, "after a clear of UNDERFLOW_INFO");
+      check_registers("ERR_INFO");
+
+      // CLEARS AGAINST EVENTS IN ONE CORE CYCLE
+      // Both races use the same overrun at the same point of the clocks' common period. The range failure reaches
+      // ERR_INFO FATAL_EDGES - ERR_INFO_EDGES edges ahead of the underflow reaching FATAL, so the ERR_INFO clear
+      // must meet its drop that many offsets later. A register that lets the clear win in the shared cycle
+      // would meet one offset later than that.
+      $display("rds_tb: clear: clears against an underflow and a drop in one cycle");
+      pol_ahb_noise = 0;
+      clear_sweep(1'b1, conns[0], queues[0], conns[2], queues[2], 0, 11, flag_meet);
+      err_sweep(stray_conn, conns[2], queues[2], 0, 11, err_meet);
+      pol_ahb_noise = 10;
+      if (err_meet != flag_meet + FATAL_EDGES - ERR_INFO_EDGES)
+        fail($sformatf("the ERR_INFO clear meets its drop at offset %0d and the UNDERFLOW_INFO clear its underflow at %0d",
+                       err_meet, flag_meet));
+      check_registers("clears against events");
+
+      // AHB RESET ALONE
+      // In mid-traffic and in the data phase of a clear of UNDERFLOW_INFO, which lands whole or not at all. A clear
+      // of ERR_INFO is the access in the first cycle after the reset.
+      $display("rds_tb: clear: AHB reset alone");
+      if (!fatal)
+        underflow_on(conns[0], queues[0]);
+      drop_on(stray_conn);
+      config_conns(0, 4, 65536);
+      queue_config(0, 0, 1, 2, 3, 1);
+      target_auto = 1'b1;
+      feed_queues = '{0};
+      feed_len_max = 6000;
+      feed_remaining = 100000;
+      wait_core(600);
+      if (vif.ahb_irq !== 1'b1)
+        fail("ahb_irq low with FATAL and IRQ_ENABLE set before the AHB reset");
+      ahb_post(REG_UNDERFLOW_INFO, 1'b1, 32'h8000_0000, 3'd2, cut);
+      while (!cut.accepted)
+        @(ahb_ticked);
+      wait_ahb(test_rng.range(0, 3));
+      irq_unknown = 1'b1;
+      assert_ahb_reset();
+      wait_ahb(4);
+      ahb_post(REG_ERR_INFO, 1'b1, 32'h8000_0000, 3'd2, first_access);
+      release_ahb_reset();
+      ahb_wait(first_access);
+      if (first_access.resp != RESP_OKAY)
+        fail($sformatf("clear of ERR_INFO in the first cycle after the AHB reset got response %0d", first_access.resp));
+      err_expect(1'b0, CAUSE_LOOKUP, stray_conn, "after a clear in the first cycle after the AHB reset");
+      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the AHB reset");
+      reg_read(REG_UNDERFLOW_INFO, data);
+      if (data[6:0] !== 7'(underflow_conn) || data[30:7] !== 0)
+        fail($sformatf("UNDERFLOW_INFO reads %h after an AHB reset cut its clear", data));
+      fatal_expect(data[31], "after an AHB reset cut the clear of UNDERFLOW_INFO");
+      if (vif.ahb_irq !== 1'b0)
+        fail("ahb_irq high with IRQ_ENABLE cleared by the AHB reset");
+      underflow_flag = data[31];
+      fatal = data[31];
+      irq_unknown = 1'b0;
+      if (data[31])
+        $display("rds_tb: clear: the clear cut by the AHB reset did not land");
+      else
+        $display("rds_tb: clear: the clear cut by the AHB reset landed");
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+
+      // The same with FATAL set and a clear of UNDERFLOW_INFO in the first cycle
+      feed_remaining = 0;
+      drain(20000, "traffic over the first AHB reset");
+      if (!fatal)
+        underflow_on(conns[0], queues[0]);
+      feed_remaining = 100000;
+      wait_core(600);
+      assert_ahb_reset();
+      wait_ahb(test_rng.range(2, 5));
+      ahb_post(REG_UNDERFLOW_INFO, 1'b1, 32'h8000_0000, 3'd2, first_access);
+      release_ahb_reset();
+      ahb_wait(first_access);
+      if (first_access.resp != RESP_OKAY)
+        fail($sformatf("clear of UNDERFLOW_INFO in the first cycle after the AHB reset got response %0d",
+                       first_access.resp));
+      fatal_expect(1'b0, "after a clear in the first cycle after the AHB reset");
+      info_expect(1'b0, underflow_conn, "after a clear in the first cycle after the AHB reset");
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      wait_ahb(16);
+      if (vif.ahb_irq !== 1'b0)
+        fail("ahb_irq high after the clear that followed the AHB reset");
+      feed_remaining = 0;
+      drain(20000, "AHB reset alone");
+      check_registers("AHB reset alone");
+
+      // CORE RESET ALONE
+      // In mid-traffic with FATAL, UNDERFLOW_INFO and ERR_INFO set, and a read of ERR_INFO as the access in the
+      // first cycle after the reset. A second reset has a clear of ERR_INFO there instead, which a drop after the
+      // scrub must not meet.
+      $display("rds_tb: clear: core reset alone");
+      underflow_on(conns[0], queues[0]);
+      drop_on(stray_conn);
+      feed_remaining = 100000;
+      wait_core(600);
+      if (vif.ahb_irq !== 1'b1)
+        fail("ahb_irq low with FATAL and IRQ_ENABLE set before the core reset");
+      feed_remaining = 0;
+      assert_core_reset();
+      pdu_q.delete();
+      wait_core(20);
+      reg_read(REG_STATUS, data);
+      if (data[1:0] !== 2'b01)
+        fail($sformatf("STATUS reads %h in core reset, after FATAL was set", data));
+      if (vif.ahb_irq !== 1'b0)
+        fail("ahb_irq high in core reset");
+      release_core_reset();
+      ahb_post(REG_ERR_INFO, 1'b0, 32'h0, 3'd2, first_access);
+      ahb_wait(first_access);
+      tries = 0;
+      while (first_access.resp == RESP_ERROR && tries < 50) begin
+        ahb_access(REG_ERR_INFO, 1'b0, 32'h0, 3'd2, first_access);
+        tries++;
+      end
+      if (first_access.resp != RESP_OKAY || first_access.rdata !== 32'h0)
+        fail($sformatf("ERR_INFO read after the core reset: response %0d data %h", first_access.resp,
+                       first_access.rdata));
+      wait_scrub();
+      fatal_expect(1'b0, "after the core reset");
+      info_expect(1'b0, 0, "after the core reset");
+      err_expect(1'b0, 0, 0, "after the core reset");
+      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the core reset");
+      if (vif.ahb_irq !== 1'b0)
+        fail("ahb_irq high after the core reset");
+      drain(2000, "core reset alone");
+      check_registers("core reset alone");
+
+      drop_on(stray_conn);
+      assert_core_reset();
+      wait_core(20);
+      release_core_reset();
+      ahb_post(REG_ERR_INFO, 1'b1, 32'h8000_0000, 3'd2, first_access);
+      ahb_wait(first_access);
+      tries = 0;
+      while (first_access.resp == RESP_ERROR && tries < 50) begin
+        ahb_access(REG_ERR_INFO, 1'b1, 32'h8000_0000, 3'd2, first_access);
+        tries++;
+      end
+      if (first_access.resp != RESP_OKAY)
+        fail($sformatf("clear of ERR_INFO after the core reset got response %0d", first_access.resp));
+      $display("rds_tb: clear: the clear after the core reset was refused %0d times, then served", tries);
+      wait_scrub();
+      drop_on(stray_conn);
+      wait_ahb(16);
+      err_expect(1'b1, CAUSE_LOOKUP, stray_conn, "after a drop that follows the core reset");
+      check_registers("core reset alone");
+    endtask
+
     // DISPATCH
     function automatic real test_watchdog_ns(string name);
       case (name)
@@ -2613,6 +3119,7 @@
         "connections": return 150000.0;
         "directed": return 300000.0;
         "underflow": return 30000.0;
+        "clear": return 40000.0;
         default: return 40000.0;
       endcase
     endfunction
@@ -2647,6 +3154,7 @@
         "ahb_reset_ready": test_ahb_reset_ready();
         "connections": test_connections();
         "underflow": test_underflow();
+        "clear": test_clear();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
