    // COMMAND FEEDER
    int feed_remaining = 0;
    int feed_queues [$];
    int feed_len_min = 1;
    int feed_len_max = 16384;
    int feed_backlog = 65536;
    int feed_pending = 4;
    bit directed_started = 1'b0;
    int err_conn_window = 65536;

    function automatic Command new_cmd(int queue, int length, int low);
      Command cmd;
      int offset;
      bit [31:0] high;
      bit [31:0] near;
      cmd = new;
      cmd.serial = next_serial++;
      while (handle_busy[next_handle])
        next_handle = (next_handle + 1) % 1024;
      cmd.handle = next_handle;
      handle_busy[next_handle] = 1'b1;
      next_handle = (next_handle + 1) % 1024;
      cmd.queue = queue;
      cmd.length = length;
      cmd.spare = 27'(test_rng.next());
      offset = test_rng.range(0, 65535) * 32 + (low & 31);
      high = test_rng.next();
      near = test_rng.range(0, 2047) * 32 + (low & 31);
      // some buffers sit just below a 4 GiB boundary, so that the address carries into bit 32
      if (test_rng.chance(8))
        cmd.haddr = {high, 32'hFFFF_0000 + near};
      else
        cmd.haddr = {high[19:0], 22'(cmd.serial), 22'(offset)};
      cmd_src_q.push_back(cmd);
      return cmd;
    endfunction

    function automatic int backlog_bytes();
      longint total;
      total = 0;
      foreach (tgt_segs[i])
        total += tgt_segs[i].seglen - tgt_segs[i].sent;
      foreach (issue_q[i])
        total += issue_q[i].length - issue_q[i].next_offset;
      foreach (cmd_src_q[i])
        total += cmd_src_q[i].length;
      return (total > 32'h7FFF_FFFF) ? 32'h7FFF_FFFF : int'(total);
    endfunction

    function automatic int feed_length();
      int pick;
      int blocks;
      pick = test_rng.range(0, 99);
      if (pick < 4)
        return test_rng.range(1, 8);
      if (pick < 8) begin
        blocks = test_rng.range(1, 8);
        return 512 * blocks + test_rng.range(-1, 1);
      end
      return test_rng.range(feed_len_min, feed_len_max);
    endfunction

    // An event wait may also wake on a trigger from an earlier time step in one simulator, so
    // waits count ticks themselves.
    task automatic feeder();
      int seen;
      seen = cyc;
      forever begin
        @(core_ticked);
        if (cyc != seen && feed_remaining > 0 && !core_in_reset && !scrub_active && cmd_src_q.size() < feed_pending &&
            backlog_bytes() < feed_backlog && feed_queues.size() > 0) begin
          int length;
          length = feed_length();
          if (length < 1)
            length = 1;
          void'(new_cmd(feed_queues[test_rng.range(0, feed_queues.size() - 1)], length, next_serial));
          feed_remaining--;
        end
        seen = cyc;
      end
    endtask

    // WAITING
    task automatic wait_core(input int cycles);
      int target;
      target = cyc + cycles;
      while (cyc < target)
        @(core_ticked);
    endtask

    task automatic wait_ahb(input int cycles);
      int target;
      target = ahb_cyc + cycles;
      while (ahb_cyc < target)
        @(ahb_ticked);
    endtask

    task automatic wait_scrub();
      int start;
      start = cyc;
      do
        @(core_ticked);
      while ((core_in_reset || scrub_active) && cyc - start < 2000);
    endtask

    task automatic wait_pdus_sent(input int limit);
      int start;
      start = cyc;
      while ((pdu_q.size() > 0 || cur_pdu != null) && cyc - start < limit)
        @(core_ticked);
      if (pdu_q.size() > 0 || cur_pdu != null)
        fail("bench: PDU stream did not go out");
    endtask

    // sub-commands are counted from the last mark, set before the reads that cause them
    int sub_mark = 0;

    function automatic void mark_subs();
      sub_mark = stat_subs;
    endfunction

    task automatic wait_subs(input int count, input int limit);
      int start;
      start = cyc;
      while (stat_subs < sub_mark + count && cyc - start < limit)
        @(core_ticked);
      if (stat_subs < sub_mark + count)
        fail($sformatf("only %0d of %0d expected sub-commands issued within %0d cycles", stat_subs - sub_mark, count, limit));
    endtask

    task automatic wait_accepted(input int limit);
      int start;
      start = cyc;
      while (cmd_src_q.size() > 0 && cyc - start < limit)
        @(core_ticked);
      if (cmd_src_q.size() > 0)
        fail($sformatf("%0d commands still not accepted after %0d cycles (%0d live)", cmd_src_q.size(), limit, live_count));
    endtask

    task automatic wait_completed(ref Command cmds [$], input int limit, input string where);
      int start;
      int open;
      start = cyc;
      do begin
        @(core_ticked);
        open = 0;
        foreach (cmds[i])
          if (!cmds[i].completed)
            open++;
      end while (open > 0 && cyc - start < limit);
      if (open > 0)
        fail($sformatf("%s: %0d reads not complete after %0d cycles", where, open, limit));
    endtask

    function automatic void dump_state();
      int shown;
      $display("  state: %0d live, %0d issuing, %0d queued commands, %0d host lines expected, %0d target segments, %0d PDUs queued",
               live_count, issue_q.size(), cmd_src_q.size(), exp_q.size(), tgt_segs.size(), pdu_q.size());
      if (issue_q.size() > 0)
        $display("  issuing handle %0d queue %0d at offset %0d of %0d", issue_q[0].handle, issue_q[0].queue,
                 issue_q[0].next_offset, issue_q[0].length);
      shown = 0;
      foreach (live[handle]) begin
        Command cmd;
        cmd = live[handle];
        if (shown < 8)
          $display("  live handle %0d tag %0d length %0d placed %0d lost %0d unissued %0d written %0d digests %0d lines %0d finished %0d",
                   handle, cmd.tag, cmd.length, cmd.placed, cmd.lost, cmd.unissued, cmd.written, cmd.pending_digest,
                   cmd.pending_lines, cmd.finish_cycle);
        shown++;
      end
    endfunction

    function automatic bit drained();
      if (cur_pdu != null)
        return 1'b0;
      return feed_remaining == 0 && cmd_src_q.size() == 0 && live_count == 0 && firm_lines() == 0 &&
             pdu_q.size() == 0 && core_in.cmd_valid !== 1'b1 && !core_in_reset && !scrub_active;
    endfunction

    // Loops that wait on an event avoid break, which the simulator mishandles there.
    task automatic drain(input int limit, input string where);
      int start;
      start = cyc;
      while (!drained() && cyc - start <= limit)
        @(core_ticked);
      if (!drained()) begin
        fail($sformatf("%s: traffic did not drain within %0d cycles", where, limit));
        dump_state();
      end
      wait_core(16);
      if (vif.sub_valid === 1'b1 || vif.hw_valid === 1'b1 || vif.cpl_valid === 1'b1)
        fail($sformatf("%s: output valid after the traffic drained", where));
    endtask

    // POLICY
    function automatic void policy_default();
      pol_pdu_min = 64;
      pol_pdu_max = 2048;
      pol_tiny = 5;
      pol_gap_pdu = 0;
      pol_gap_beat = 0;
      pol_cmd_gap = 0;
      pol_delay_min = 0;
      pol_delay_max = 16;
      pol_stick = 0;
      pol_ddgst_bad = 0;
      pol_sub_ready = 100;
      pol_hw_ready = 100;
      pol_cpl_ready = 100;
      pol_sub_burst = 0;
      pol_hw_burst = 0;
      pol_cpl_burst = 0;
      pol_burst_max = 24;
      pol_ahb_noise = 10;
      target_auto = 1'b1;
      target_hold_new = 1'b0;
      feed_remaining = 0;
      feed_queues.delete();
      feed_len_min = 1;
      feed_len_max = 16384;
      feed_backlog = 65536;
      feed_pending = 4;
      full_rate_on = 1'b0;
      measure_on = 1'b0;
    endfunction

    function automatic void policy_pressure();
      pol_sub_ready = 50;
      pol_hw_ready = 40;
      pol_cpl_ready = 50;
      pol_sub_burst = 3;
      pol_hw_burst = 3;
      pol_cpl_burst = 3;
      pol_gap_pdu = 10;
      pol_gap_beat = 5;
      pol_cmd_gap = 20;
    endfunction

    // RESETS
    task automatic assert_core_reset();
      real delay;
      @(posedge vif.core_clk);
      delay = test_rng.range(5, 140) / 1000.0;
      #(delay);
      drive_resets(1'b0, ahb_hresetn);
      #0.001;
      if (core_checking && {vif.cmd_ready, vif.pdu_tready, vif.sub_valid, vif.hw_valid, vif.cpl_valid} !== 5'b0)
        fail($sformatf("ports still active right after core_rst_n fell: cmd_ready %b pdu_tready %b sub_valid %b hw_valid %b cpl_valid %b",
                       vif.cmd_ready, vif.pdu_tready, vif.sub_valid, vif.hw_valid, vif.cpl_valid));
    endtask

    task automatic release_core_reset();
      real delay;
      @(posedge vif.core_clk);
      delay = test_rng.range(5, 140) / 1000.0;
      #(delay);
      drive_resets(1'b1, ahb_hresetn);
      core_release_time = $realtime;
      note($sformatf("core_rst_n rises at %0.3f ns", $realtime));
    endtask

    task automatic assert_ahb_reset();
      real delay;
      @(posedge vif.ahb_hclk);
      delay = test_rng.range(20, 450) / 1000.0;
      #(delay);
      drive_resets(core_rst_n, 1'b0);
    endtask

    // A late release stands for a synchronizer whose first stage goes metastable at the first edge after the
    // rise and settles low. The bench and its masters see the pin high at the usual time, but the pin reaches
    // the block just after that edge, so the slave's own reset ends one edge later.
    task automatic release_ahb_reset(input bit late = 1'b0);
      real delay;
      @(posedge vif.ahb_hclk);
      delay = test_rng.range(20, 450) / 1000.0;
      #(delay);
      if (late) begin
        ahb_hresetn = 1'b1;
        @(posedge vif.ahb_hclk);
        #0.001;
      end
      drive_resets(core_rst_n, 1'b1);
      note($sformatf("ahb_hresetn rises at %0.3f ns", $realtime));
    endtask

    task automatic core_reset(input int cycles);
      assert_core_reset();
      wait_core(cycles);
      release_core_reset();
      wait_scrub();
    endtask

    task automatic power_on_reset();
      bit [31:0] data;
      #0.1;
      drive_resets(1'b0, 1'b0);
      wait_core(3);
      core_checking = 1'b1;
      wait_ahb(3);
      ahb_checking = 1'b1;
      wait_core(24);
      if (test_rng.chance(50)) begin
        release_core_reset();
        wait_ahb(test_rng.range(0, 3));
        release_ahb_reset();
      end else begin
        release_ahb_reset();
        wait_core(test_rng.range(0, 6));
        release_core_reset();
      end
      wait_scrub();
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_read(REG_PARAM, data);
      if (data[15:8] != 8'd32 || data[31:16] != 16'd0)
        fail($sformatf("PARAM reads %h: expected 32 queues and zero upper bits", data));
      if (data[7:0] < 16 || data[7:0] > 128 || data[3:0] != 0)
        fail($sformatf("PARAM gives NUM_CONN %0d, not a multiple of 16 from 16 to 128", data[7:0]));
      else
        num_conn = data[7:0];
      $display("rds_tb: NUM_CONN %0d", num_conn);
    endtask

    // fresh state for a directed case: a core reset between cases
    task automatic fresh(input string name);
      $display("rds_tb: case %s at cycle %0d", name, cyc);
      policy_default();
      if (directed_started)
        core_reset(test_rng.range(4, 24));
      directed_started = 1'b1;
    endtask

    function automatic Segment segment_at(Command cmd, int offset);
      for (int c = 0; c < num_conn; c++)
        for (int s = 0; s < 8; s++)
          if (entry[c][s] != null && entry[c][s].cmd == cmd && entry[c][s].offset == offset)
            return entry[c][s];
      return null;
    endfunction

    function automatic bit segment_ready(Command cmd, int offset);
      Segment found;
      found = segment_at(cmd, offset);
      return found != null && found.transferred;
    endfunction

    task automatic wait_segment(input Command cmd, input int offset, output Segment seg);
      int start;
      start = cyc;
      while (!segment_ready(cmd, offset) && cyc - start < 3000)
        @(core_ticked);
      // the directed flow cannot go on without the segment
      if (!segment_ready(cmd, offset)) begin
        fail($sformatf("segment at offset %0d of handle %0d never issued", offset, cmd.handle));
        finish_run();
      end
      seg = segment_at(cmd, offset);
    endtask

    function automatic void untarget(Segment seg);
      foreach (tgt_segs[i])
        if (tgt_segs[i] == seg) begin
          tgt_segs.delete(i);
          break;
        end
    endfunction

    // queue a PDU of a segment and move the target's progress past it
    function automatic Pdu send_pdu(Segment seg, int datao, int datal, fault_e fault, bit ddgst_bad, int gap, int hold_last);
      Pdu p;
      p = make_pdu(seg, datao, datal);
      p.fault = fault;
      p.ddgst_bad = ddgst_bad;
      p.gap = gap;
      p.hold_last = hold_last;
      if (fault == FAULT_DATAL0)
        p.datal = 0;
      p.build(test_rng);
      if (datao + datal > seg.sent)
        seg.sent = datao + datal;
      pdu_q.push_back(p);
      return p;
    endfunction

    function automatic void send_rest(Segment seg, int chunk);
      while (seg.sent < seg.seglen) begin
        int datal;
        datal = seg.seglen - seg.sent;
        if (datal > chunk)
          datal = chunk;
        void'(send_pdu(seg, seg.sent, datal, FAULT_NONE, 1'b0, 0, 0));
      end
      untarget(seg);
    endfunction

    function automatic void release_holds();
      foreach (tgt_segs[i])
        tgt_segs[i].hold = 1'b0;
      target_hold_new = 1'b0;
    endfunction

    // TAG RETURN
    // Fills every parent tag with one-segment reads whose data are held back, so that a tag lost
    // anywhere earlier shows up as a command that is never accepted.
    task automatic tag_fill_check();
      int conns;
      int count;
      int queues;
      conns = (num_conn >= 32) ? 32 : num_conn;
      count = conns * 8;
      if (count > TAGS)
        count = TAGS;
      queues = conns / 4;
      $display("rds_tb: tag fill with %0d reads over %0d connections", count, conns);
      for (int c = 0; c < conns; c++)
        conn_config(c, 65536, 1'b1);
      for (int q = 0; q < queues; q++)
        queue_config(24 + q, 4 * q, 4 * q + 1, 4 * q + 2, 4 * q + 3, 0);
      target_hold_new = 1'b1;
      for (int i = 0; i < count; i++)
        void'(new_cmd(24 + (i % queues), test_rng.range(1, 512), i));
      wait_accepted(4000);
      if (count == TAGS) begin
        void'(new_cmd(24, 512, 3));
        wait_core(150);
        if (cmd_src_q.size() == 0)
          fail("a 257th read was accepted");
      end
      release_holds();
      drain(20000, "tag fill");
    endtask

    // STANDARD CONFIGURATION
    task automatic config_conns(input int first, input int count, input int window);
      for (int c = first; c < first + count; c++)
        conn_config(c, window, 1'b1);
    endtask

    // WORKLOAD
    task automatic test_workload();
      int conns;
      int windows [5];
      int beats_per_kcycle;
      bit [31:0] value;
      int pdus_before;
      int pdus_after;
      realtime start_ns;
      realtime end_ns;
      policy_default();
      windows = '{32768, 65536, 98304, 131072, 262144};
      conns = (num_conn >= 16) ? 16 : num_conn;
      for (int c = 0; c < conns; c++)
        conn_config(c, windows[test_rng.range(0, 4)], 1'b1);
      queue_config(0, 0, 1, 2, 3, 3);
      queue_config(1, 4, 5, 6, 7, 0);
      queue_config(2, 8, 9, -1, -1, 5);
      queue_config(3, 10, 11, 12, -1, 2);
      queue_config(4, 13, 14, 15, 0, 4);
      queue_config(5, 1, 5, 9, 13, 1);
      queue_config(6, 2, 2, 6, -1, 3);
      queue_config(7, 3, 7, 11, 15, 9);
      check_config_readback("workload setup", 32'hFF);

      pol_pdu_min = 200;
      pol_pdu_max = 4096;
      pol_tiny = 6;
      pol_delay_max = 24;
      feed_queues = '{0, 1, 2, 3, 4, 5, 6};
      feed_len_min = 1;
      feed_len_max = 6000;
      feed_backlog = 98304;

      // every host offset from 0 to 31, then one read with 128 KiB segments for the SEGSHIFT clamp
      for (int low = 0; low < 32; low++)
        void'(new_cmd(low % 7, test_rng.range(1, 700), low));
      void'(new_cmd(7, 140000, 5));
      feed_remaining = 100000;
      wait_core(400);
      while (backlog_bytes() < 65536 && cyc < 4000)
        wait_core(1);

      // measurement window, with a beat offered every cycle and every sink ready
      measure_beats = 0;
      measure_cycles = 0;
      measure_dry = 0;
      start_ns = $realtime;
      measure_on = 1'b1;
      for (int i = 0; i < 6; i++) begin
        pdus_before = cnt_pdus;
        reg_read(REG_PDUS, value);
        pdus_after = cnt_pdus;
        if (value > pdus_after || int'(value) + 8 < pdus_before)
          fail($sformatf("PDUS reads %0d during traffic, outside %0d..%0d", value, pdus_before, pdus_after));
        reg_read(REG_STATUS, value);
        if (value !== 32'h0)
          fail($sformatf("STATUS reads %h during clean traffic", value));
        wait_core(500);
      end
      while (measure_cycles < 4096)
        wait_core(1);
      measure_on = 1'b0;
      end_ns = $realtime;
      feed_remaining = 0;
      beats_per_kcycle = (measure_beats * 1000) / measure_cycles;
      $display("FIGURE beats_per_kcycle %0d", beats_per_kcycle);
      $display("FIGURE measure_start_ns %0d", int'(start_ns));
      $display("FIGURE measure_end_ns %0d", int'(end_ns));
      if (measure_dry > 0)
        fail($sformatf("bench: source had no beat in %0d of %0d measured cycles", measure_dry, measure_cycles));
      if (beats_per_kcycle < 1000)
        fail($sformatf("throughput %0d beats per 1000 cycles, below 1000", beats_per_kcycle));
      drain(12000, "workload");
      check_registers("workload end");
    endtask

    // BACK-TO-BACK MINIMUM PDUS
    task automatic test_b2b();
      policy_default();
      conn_config(0, 1048576, 1'b1);
      conn_config(1, 1048576, 1'b1);
      queue_config(0, 0, -1, -1, -1, 0);
      queue_config(1, 1, -1, -1, -1, 2);
      queue_config(2, 0, 1, -1, -1, 1);

      // back-to-back two-beat PDUs with 1 to 4 bytes, all on connection 0
      pol_pdu_min = 1;
      pol_pdu_max = 4;
      pol_tiny = 0;
      pol_stick = 100;
      pol_delay_max = 0;
      target_hold_new = 1'b1;
      mark_subs();
      for (int i = 0; i < 3; i++)
        void'(new_cmd(0, 1024 - 3 * i, 28 + i));
      wait_accepted(200);
      wait_subs(6, 300);
      release_holds();
      wait_core(4);
      full_rate_on = 1'b1;
      drain(8000, "minimum PDUs");
      full_rate_on = 1'b0;

      // two-beat PDUs of up to 32 bytes that straddle host lines, over two connections
      pol_pdu_min = 1;
      pol_pdu_max = 32;
      pol_stick = 50;
      target_hold_new = 1'b1;
      mark_subs();
      for (int i = 0; i < 4; i++)
        void'(new_cmd(2, 1500 + 7 * i, 17 + 4 * i));
      void'(new_cmd(1, 3000, 31));
      wait_accepted(200);
      wait_subs(9, 400);
      release_holds();
      wait_core(4);
      full_rate_on = 1'b1;
      drain(8000, "straddling PDUs");
      full_rate_on = 1'b0;

      // mixed small PDUs with host write back-pressure
      pol_pdu_min = 1;
      pol_pdu_max = 40;
      pol_stick = 70;
      pol_hw_ready = 60;
      feed_queues = '{0, 1, 2};
      feed_len_min = 1;
      feed_len_max = 1200;
      feed_remaining = 10;
      drain(10000, "small PDUs under back-pressure");
      check_registers("minimum PDUs end");
    endtask

    // BACK-PRESSURE
    task automatic test_backpressure();
      policy_default();
      config_conns(0, 8, 32768);
      queue_config(0, 0, 1, 2, 3, 2);
      queue_config(1, 4, 5, 6, 7, 0);
      queue_config(2, 1, 3, 5, 7, 4);
      queue_config(3, 6, -1, -1, -1, 1);
      policy_pressure();
      pol_pdu_min = 1;
      pol_pdu_max = 1500;
      pol_tiny = 10;
      feed_queues = '{0, 1, 2, 3};
      feed_len_min = 1;
      feed_len_max = 8000;
      feed_backlog = 30000;
      feed_remaining = 30;
      drain(30000, "back-pressure");

      // completions held back while short reads pile up against the tag limit
      pol_cpl_ready = 0;
      pol_cpl_burst = 0;
      pol_hw_ready = 70;
      pol_sub_ready = 70;
      feed_len_max = 200;
      feed_pending = 8;
      feed_remaining = 150;
      wait_core(1500);
      pol_cpl_ready = 30;
      pol_cpl_burst = 5;
      drain(20000, "completion back-pressure");
      check_registers("back-pressure end");
    endtask

    // RESETS
    task automatic test_resets();
      AhbReq pending_read;
      AhbReq pending_write;
      AhbReq first_access;
      AhbReq scrub_access;
      bit [31:0] data;
      Segment late [$];
      Command offered;
      int tries;
      policy_default();
      register_checks();
      config_conns(0, 6, 65536);
      queue_config(0, 0, 1, 2, -1, 2);
      queue_config(1, 3, 4, 5, -1, 3);
      pol_sub_ready = 80;
      pol_hw_ready = 80;
      pol_cpl_ready = 80;
      feed_queues = '{0, 1};
      feed_len_max = 20000;
      feed_remaining = 100000;
      wait_core(1200);

      // core reset alone in mid-traffic, with AHB accesses in flight
      $display("rds_tb: core reset in mid-traffic at cycle %0d", cyc);
      ahb_post(REG_PDUS, 1'b0, 32'h0, 3'd2, pending_read);
      ahb_post(REG_QUEUE_SEG + 12'(4 * 20), 1'b1, 32'h5, 3'd2, pending_write);
      wait_ahb(test_rng.range(1, 6));
      foreach (tgt_segs[i])
        if (late.size() < 2 && tgt_segs[i].sent < tgt_segs[i].seglen)
          late.push_back(tgt_segs[i]);
      feed_remaining = 0;
      assert_core_reset();
      pdu_q.delete();
      foreach (late[i])
        void'(send_pdu(late[i], late[i].sent, 1 + (late[i].seglen - late[i].sent) / 2, FAULT_NONE, 1'b0, 0, 0));
      if (cmd_src_q.size() == 0)
        offered = new_cmd(0, 3000, 7);
      else
        offered = cmd_src_q[0];
      ahb_wait(pending_read);
      ahb_wait(pending_write);
      wait_ahb(2);
      reg_read(REG_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("STATUS %h does not show the core in reset", data));
      reg_expect_error(REG_FATAL, 1'b0, 3'd2, "core register read in core reset");
      reg_expect_error(REG_QUEUE_SEG + 12'(4 * 21), 1'b1, 3'd2, "core register write in core reset");
      reg_expect_error(REG_PDUS, 1'b0, 3'd2, "counter read in core reset");
      reg_expect(REG_ID, ID_VALUE, "ID in core reset");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE in core reset");
      wait_core(20);

      // an access in the first AHB cycle after the core reset ends
      release_core_reset();
      ahb_post(REG_QUEUE_SEG + 12'(4 * 20), 1'b0, 32'h0, 3'd2, first_access);
      ahb_wait(first_access);
      tries = 0;
      while (first_access.resp == RESP_ERROR && tries < 50) begin
        if (($realtime - core_release_time) > 20.0 * ahb_period_ns)
          fail("core register access still refused long after the core reset ended");
        ahb_access(REG_QUEUE_SEG + 12'(4 * 20), 1'b0, 32'h0, 3'd2, first_access);
        tries++;
      end
      if (first_access.resp == RESP_OKAY && first_access.rdata !== 32'h0)
        fail($sformatf("QUEUE_SEG[20] reads %h after core reset: a write from before the reset came back",
                       first_access.rdata));
      ahb_access(REG_FATAL, 1'b0, 32'h0, 3'd2, scrub_access);
      if (scrub_access.resp != RESP_OKAY || scrub_access.rdata !== 32'h0)
        fail($sformatf("FATAL read during the scrub: response %0d data %h", scrub_access.resp, scrub_access.rdata));
      wait_scrub();
      if (first_access.end_time + 2 * core_period_ns < scrub_end_time ||
          scrub_access.end_time + 2 * core_period_ns < scrub_end_time)
        fail("core register access served before the scrub ended");
      if (!offered.accepted)
        fail("descriptor offered across the reset not accepted after the scrub");
      drain(2000, "after core reset");
      check_registers("after core reset");

      // traffic again after reconfiguration
      config_conns(0, 6, 65536);
      queue_config(0, 0, 1, 2, -1, 2);
      queue_config(1, 3, 4, 5, -1, 3);
      feed_remaining = 100000;
      wait_core(1000);

      // AHB reset alone in mid-traffic, in the middle of a core register read
      $display("rds_tb: AHB reset in mid-traffic at cycle %0d", cyc);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      ahb_post(REG_CHECK_ERRORS, 1'b0, 32'h0, 3'd2, pending_read);
      while (!pending_read.accepted)
        @(ahb_ticked);
      wait_ahb(test_rng.range(0, 2));
      assert_ahb_reset();
      wait_ahb(6);
      ahb_post(REG_QUEUE_PATH, 1'b0, 32'h0, 3'd2, first_access);
      release_ahb_reset();
      ahb_wait(first_access);
      if (first_access.resp != RESP_OKAY || first_access.rdata !== queue_path[0])
        fail($sformatf("access in the first cycle after AHB reset: response %0d data %h, expected %h",
                       first_access.resp, first_access.rdata, queue_path[0]));
      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after AHB reset");
      reg_expect(REG_ID, ID_VALUE, "ID after AHB reset");

      // AHB reset in the middle of a core register write, which lands whole or not at all
      ahb_post(REG_QUEUE_SEG + 12'(4 * 21), 1'b1, 32'h7, 3'd2, pending_write);
      while (!pending_write.accepted)
        @(ahb_ticked);
      wait_ahb(test_rng.range(0, 4));
      assert_ahb_reset();
      wait_ahb(4);
      ahb_post(REG_ID, 1'b0, 32'h0, 3'd2, first_access);
      release_ahb_reset();
      ahb_wait(first_access);
      if (first_access.resp != RESP_OKAY || first_access.rdata !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after AHB reset: response %0d data %h", first_access.resp,
                       first_access.rdata));
      reg_read(REG_QUEUE_SEG + 12'(4 * 21), data);
      if (data !== 32'h0 && data !== 32'h7)
        fail($sformatf("QUEUE_SEG[21] reads %h after a write cut by AHB reset", data));
      queue_seg[21] = data[3:0];
      check_config_readback("after AHB reset", 32'hFFFF_FFFF);
      reg_expect(REG_CONN_SELECT, conn_select, "CONN_SELECT after AHB reset");

      feed_remaining = 0;
      drain(20000, "after AHB reset");
      check_registers("resets end");
    endtask

    // ERRORS
    // Each error goes to connection conn with its own queue, and traffic runs beside it.
    task automatic error_reads(input int conn, input int queue, input int count, input int length, ref Segment segs [$]);
      Command cmd;
      Segment seg;
      if (!conn_en[conn]) begin
        wait_abort_idle(50);
        conn_config(conn, err_conn_window, 1'b1);
      end
      hold_conn[conn] = 1'b1;
      segs.delete();
      for (int i = 0; i < count; i++) begin
        cmd = new_cmd(queue, length, test_rng.range(0, 31));
        wait_accepted(400);
        for (int offset = 0; offset < length; offset += seg_size_of(queue)) begin
          wait_segment(cmd, offset, seg);
          if (seg != null)
            segs.push_back(seg);
        end
      end
      // the error reads are driven by hand, the traffic beside them by the target
      foreach (segs[i])
        untarget(segs[i]);
      hold_conn[conn] = 1'b0;
    endtask

    task automatic background(input int count);
      feed_queues = '{0, 1};
      feed_len_max = 6000;
      feed_remaining = count;
    endtask

    task automatic error_case(input string name, input int conn, input int queue, input fault_e fault);
      Segment segs [$];
      Pdu p;
      int length;
      $display("rds_tb: error case %s on connection %0d", name, conn);
      background(6);
      error_reads(conn, queue, 2, 3000, segs);
      if (segs.size() == 0)
        return;
      void'(send_pdu(segs[0], 0, 700, FAULT_NONE, 1'b0, 0, 0));
      length = 100 + test_rng.range(0, 60);
      p = send_pdu(segs[1], 0, length, fault, 1'b0, test_rng.range(0, 3), 0);
      // a PDU after the error is dropped as a lookup failure, without a second abort
      void'(send_pdu(segs[0], 700, 64, FAULT_NONE, 1'b0, 0, 0));
      foreach (segs[i])
        untarget(segs[i]);
      wait_pdus_sent(2000);
      drain(20000, name);
      check_registers(name);
    endtask

    task automatic test_errors();
      Segment segs [$];
      Segment seg;
      Pdu p;
      Command cmd;
      Command cmds [$];
      bit [31:0] data;
      int err_conn;
      int err_queue;
      policy_default();
      config_conns(0, 4, 65536);
      queue_config(0, 0, 1, -1, -1, 2);
      queue_config(1, 2, 3, -1, -1, 1);
      err_conn = 8;
      err_queue = 4;
      err_conn_window = 65536;
      conn_config(err_conn, err_conn_window, 1'b1);
      queue_config(err_queue, err_conn, -1, -1, -1, 2);
      pol_sub_ready = 85;
      pol_hw_ready = 85;
      pol_cpl_ready = 85;

      // connection ID out of range, dropped and counted without an abort
      if (num_conn < 128) begin
        $display("rds_tb: error case connection out of range");
        background(4);
        error_reads(err_conn, err_queue, 1, 2048, segs);
        p = make_pdu(segs[0], 0, 300);
        p.tuser = test_rng.range(num_conn, 127);
        p.build(test_rng);
        pdu_q.push_back(p);
        foreach (segs[i])
          send_rest(segs[i], 700);
        wait_pdus_sent(1000);
        drain(20000, "connection out of range");
        check_registers("connection out of range");
      end

      // framing errors
      error_case("framing: PDU type", err_conn, err_queue, FAULT_TYPE);
      error_case("framing: FLAGS", err_conn, err_queue, FAULT_FLAGS);
      error_case("framing: HLEN", err_conn, err_queue, FAULT_HLEN);
      error_case("framing: PDO", err_conn, err_queue, FAULT_PDO);
      error_case("framing: PLEN", err_conn, err_queue, FAULT_PLEN);
      error_case("framing: DATAL zero", err_conn, err_queue, FAULT_DATAL0);
      error_case("framing: short", err_conn, err_queue, FAULT_SHORT);
      error_case("framing: long", err_conn, err_queue, FAULT_LONG);
      error_case("framing: last tkeep", err_conn, err_queue, FAULT_KEEP_LAST);
      error_case("framing: middle tkeep", err_conn, err_queue, FAULT_KEEP_MID);
      error_case("header digest", err_conn, err_queue, FAULT_HDGST);
      if (stat_timed_aborts == 0)
        fail("no completion of a walked entry was timed from a header error");

      // lookup misses by tag, segment index and free slot
      for (int variant = 0; variant < 3; variant++) begin
        $display("rds_tb: error case lookup miss %0d", variant);
        background(4);
        error_reads(err_conn, err_queue, 1, 4096, segs);
        p = make_pdu(segs[0], 0, 200);
        case (variant)
          0: p.cccid[15:8] = p.cccid[15:8] + 8'd1;
          1: p.cccid[4:0] = p.cccid[4:0] + 5'd3;
          default: p.cccid[7:5] = (segs[0].slot == 7) ? 3'd0 : 3'(segs[0].slot + 1);
        endcase
        if (variant == 2)
          for (int s = 0; s < 8; s++)
            if (entry[err_conn][s] == null)
              p.cccid[7:5] = s;
        p.build(test_rng);
        pdu_q.push_back(p);
        foreach (segs[i])
          untarget(segs[i]);
        wait_pdus_sent(1000);
        drain(20000, "lookup miss");
        check_registers("lookup miss");
      end

      // range failures, with DATAO not equal to the bytes received and past the segment end
      for (int variant = 0; variant < 2; variant++) begin
        $display("rds_tb: error case range %0d", variant);
        background(4);
        error_reads(err_conn, err_queue, 1, 4096, segs);
        void'(send_pdu(segs[0], 0, 512, FAULT_NONE, 1'b0, 0, 0));
        if (variant == 0)
          void'(send_pdu(segs[0], 600, 100, FAULT_NONE, 1'b0, 0, 0));
        else
          void'(send_pdu(segs[0], 512, 1600, FAULT_NONE, 1'b0, 0, 0));
        foreach (segs[i])
          untarget(segs[i]);
        wait_pdus_sent(1000);
        drain(20000, "range failure");
        check_registers("range failure");
      end

      // data digest errors, which leave the connection running
      $display("rds_tb: error case data digests");
      pol_ddgst_bad = 15;
      background(20);
      drain(30000, "data digest errors");
      pol_ddgst_bad = 0;
      check_registers("data digest errors");

      // no enabled member, by member bits, by members past NUM_CONN and by a disabled connection
      $display("rds_tb: error case no path");
      reg_write(REG_QUEUE_PATH + 12'(4 * 5), 32'h7F03_2010);
      reg_write(REG_QUEUE_SEG + 12'(4 * 5), 32'h2);
      queue_config(7, 20, 21, -1, -1, 1);
      if (num_conn < 128)
        queue_config(6, num_conn, 127, -1, -1, 0);
      cmds.delete();
      cmds.push_back(new_cmd(5, 1000, 3));
      cmds.push_back(new_cmd(0, 5000, 9));
      if (num_conn < 128)
        cmds.push_back(new_cmd(6, MAX_LENGTH, 0));
      cmds.push_back(new_cmd(7, 5000, 30));
      cmds.push_back(new_cmd(1, 3000, 11));
      // descriptor errors
      cmds.push_back(new_cmd(0, 0, 1));
      cmds.push_back(new_cmd(1, MAX_LENGTH + 1, 2));
      cmds.push_back(new_cmd(0, 4194303, 3));
      cmds.push_back(new_cmd(1, 700, 4));
      drain(20000, "no path and descriptor errors");
      check_registers("no path and descriptor errors");

      // software disable, after which outstanding segments finish and new ones avoid the connection
      $display("rds_tb: error case software disable");
      conn_config(11, 65536, 1'b1);
      conn_config(12, 65536, 1'b1);
      queue_config(10, 11, 12, -1, -1, 1);
      feed_queues = '{10};
      feed_len_max = 8000;
      feed_remaining = 12;
      wait_core(300);
      conn_config(11, 65536, 1'b0);
      wait_core(400);
      conn_config(11, 32768, 1'b1);
      drain(20000, "software disable");
      check_registers("software disable");

      // AHB abort with eight segments outstanding on one connection
      $display("rds_tb: error case AHB abort");
      conn_config(9, 1048576, 1'b1);
      queue_config(8, 9, -1, -1, -1, 2);
      target_hold_new = 1'b1;
      mark_subs();
      cmds.delete();
      cmds.push_back(new_cmd(8, 2048 * 3, 5));
      cmds.push_back(new_cmd(8, 2048, 6));
      cmds.push_back(new_cmd(8, 2048 * 3 + 100, 7));
      cmds.push_back(new_cmd(8, 3000, 8));
      wait_accepted(400);
      wait_subs(8, 600);
      cmds.push_back(new_cmd(8, 5000, 9));
      wait_accepted(400);
      segs.delete();
      for (int s = 0; s < 8; s++)
        if (entry[9][s] != null)
          segs.push_back(entry[9][s]);
      foreach (segs[i])
        untarget(segs[i]);
      for (int i = 0; i < 3 && i < segs.size(); i++)
        void'(send_pdu(segs[i], 0, 400 + 100 * i, FAULT_NONE, 1'b0, 0, 0));
      target_hold_new = 1'b0;
      wait_pdus_sent(1000);
      wait_core(40);
      reg_write(REG_ABORT, 32'd9);
      reg_read(REG_ABORT, data);
      if (data[6:0] != abort_last_conn || data[30:7] != 0)
        fail($sformatf("ABORT reads %h after an abort of connection 9", data));
      wait_abort_idle(50);
      reg_expect(REG_ABORT, abort_last_conn, "ABORT once the abort is done");
      drain(20000, "AHB abort");
      check_registers("AHB abort");

      // window underflow from a range failure whose DATAL exceeds the outstanding bytes
      $display("rds_tb: error case window underflow");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      conn_config(10, 65536, 1'b1);
      queue_config(9, 10, -1, -1, -1, 0);
      target_hold_new = 1'b1;
      cmd = new_cmd(9, 512, 12);
      wait_accepted(400);
      wait_segment(cmd, 0, seg);
      untarget(seg);
      target_hold_new = 1'b0;
      void'(send_pdu(seg, 0, 1024, FAULT_NONE, 1'b0, 0, 0));
      wait_pdus_sent(1000);
      drain(4000, "window underflow");
      wait_ahb(16);
      if (vif.ahb_irq !== 1'b1)
        fail("ahb_irq low after a window underflow with IRQ_ENABLE set");
      check_registers("window underflow");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      wait_ahb(16);
      if (vif.ahb_irq !== 1'b0)
        fail("ahb_irq high with IRQ_ENABLE clear");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      wait_ahb(16);
      if (vif.ahb_irq !== 1'b1)
        fail("ahb_irq low with FATAL set and IRQ_ENABLE set again");

      // software must reset the core after an underflow
      core_reset(16);
      wait_ahb(16);
      if (vif.ahb_irq !== 1'b0)
        fail("ahb_irq high after the core reset cleared FATAL");
      check_registers("after core reset");
      tag_fill_check();
      check_registers("errors end");
    endtask

    // DIRECTED CASES
    // DR-2, a slot freed by a PDU in the cycle of an allocation on the same connection
    task automatic test_dr2();
      Segment busy [$];
      Segment seg;
      Command cmd;
      fresh("dr2");
      conn_config(0, 1048576, 1'b1);
      queue_config(0, 0, -1, -1, -1, 0);
      target_auto = 1'b0;
      for (int i = 0; i < 7; i++) begin
        cmd = new_cmd(0, 512, i);
        wait_accepted(100);
        wait_segment(cmd, 0, seg);
        busy.push_back(seg);
        void'(send_pdu(seg, 0, 508, FAULT_NONE, 1'b0, 0, 0));
      end
      wait_pdus_sent(1000);
      wait_core(20);
      for (int offset = -6; offset <= 14; offset++) begin
        Segment oldest;
        oldest = busy.pop_front();
        if (offset < 0) begin
          void'(send_pdu(oldest, 508, 4, FAULT_NONE, 1'b0, 0, 0));
          wait_core(-offset);
          cmd = new_cmd(0, 512, offset & 31);
        end else begin
          cmd = new_cmd(0, 512, offset & 31);
          wait_accepted(100);
          wait_core(offset);
          void'(send_pdu(oldest, 508, 4, FAULT_NONE, 1'b0, 0, 0));
        end
        wait_accepted(100);
        wait_segment(cmd, 0, seg);
        busy.push_back(seg);
        void'(send_pdu(seg, 0, 508, FAULT_NONE, 1'b0, 0, 0));
        wait_pdus_sent(1000);
        wait_core(12);
      end
      foreach (busy[i])
        void'(send_pdu(busy[i], 508, 4, FAULT_NONE, 1'b0, 0, 0));
      drain(4000, "dr2");

      // every slot must be there again, for eight allocations and not a ninth
      busy.delete();
      mark_subs();
      for (int i = 0; i < 9; i++)
        void'(new_cmd(0, 512, i));
      wait_subs(8, 200);
      wait_core(100);
      for (int s = 0; s < 8; s++)
        if (entry[0][s] == null)
          fail($sformatf("dr2: slot %0d of connection 0 not in use with nine reads waiting", s));
      for (int s = 0; s < 8; s++)
        if (entry[0][s] != null)
          send_rest(entry[0][s], 512);
      mark_subs();
      wait_pdus_sent(2000);
      wait_subs(1, 200);
      for (int s = 0; s < 8; s++)
        if (entry[0][s] != null)
          send_rest(entry[0][s], 512);
      drain(4000, "dr2 slots");
      check_registers("dr2");
    endtask

    // DR-3, stale command ID and range failure, then the real data, with no underflow
    task automatic test_dr3();
      Command cmd;
      Segment seg;
      Segment seg2;
      Pdu p;
      fresh("dr3");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      conn_config(0, 1048576, 1'b1);
      queue_config(0, 0, -1, -1, -1, 4);
      target_auto = 1'b0;

      // stale command ID of 4096 bytes, then the real 8192
      cmd = new_cmd(0, 8192, 4);
      wait_accepted(100);
      wait_segment(cmd, 0, seg);
      p = make_pdu(seg, 0, 4096);
      p.cccid[15:8] = p.cccid[15:8] ^ 8'h5A;
      p.build(test_rng);
      pdu_q.push_back(p);
      void'(send_pdu(seg, 0, 8192, FAULT_NONE, 1'b0, 0, 0));
      wait_pdus_sent(1000);
      drain(4000, "dr3 stale");
      check_registers("dr3 stale");

      // range failure of 4096 bytes at the wrong offset, then the real data
      wait_abort_idle(50);
      conn_config(0, 1048576, 1'b1);
      cmd = new_cmd(0, 8192, 9);
      wait_accepted(100);
      wait_segment(cmd, 0, seg);
      void'(send_pdu(seg, 4096, 4096, FAULT_NONE, 1'b0, 0, 0));
      void'(send_pdu(seg, 0, 8192, FAULT_NONE, 1'b0, 0, 0));
      wait_pdus_sent(1000);
      drain(4000, "dr3 range");
      check_registers("dr3 range");

      // two segments outstanding and a range failure past the segment end, back to back with good data
      wait_abort_idle(50);
      conn_config(0, 1048576, 1'b1);
      cmd = new_cmd(0, 16384, 13);
      wait_accepted(100);
      wait_segment(cmd, 0, seg);
      wait_segment(cmd, 8192, seg2);
      void'(send_pdu(seg, 0, 4096, FAULT_NONE, 1'b0, 0, 0));
      void'(send_pdu(seg, 4096, 8192, FAULT_NONE, 1'b0, 0, 0));
      void'(send_pdu(seg2, 0, 8192, FAULT_NONE, 1'b0, 0, 0));
      wait_pdus_sent(1000);
      drain(4000, "dr3 past end");
      if (fatal)
        fail("bench: dr3 expected no underflow");
      check_registers("dr3 past end");
    endtask

    // DR-6, a reset with the ports ready, then late PDUs after the scrub
    task automatic test_dr6();
      Segment late [$];
      Command offered;
      int start;
      fresh("dr6");
      config_conns(0, 4, 65536);
      queue_config(0, 0, 1, 2, 3, 2);
      pol_pdu_min = 32;
      pol_pdu_max = 600;
      feed_queues = '{0};
      feed_len_max = 8000;
      feed_remaining = 100000;
      wait_core(600);
      start = cyc;
      while (!(core_in.cmd_valid === 1'b1 && vif.cmd_ready === 1'b1 && core_in.pdu_tvalid === 1'b1 && vif.pdu_tready === 1'b1) &&
             cyc - start < 2000)
        @(core_ticked);
      if (cyc - start >= 2000)
        fail("dr6: no cycle with both intake ports busy");
      foreach (tgt_segs[i])
        if (late.size() < 4 && tgt_segs[i].sent < tgt_segs[i].seglen && tgt_segs[i].conn == 2)
          late.push_back(tgt_segs[i]);
      foreach (tgt_segs[i])
        if (late.size() < 4 && tgt_segs[i].sent < tgt_segs[i].seglen && tgt_segs[i].conn != 2)
          late.push_back(tgt_segs[i]);
      feed_remaining = 0;
      assert_core_reset();
      pdu_q.delete();
      target_auto = 1'b0;
      if (late.size() > 0)
        void'(send_pdu(late[0], late[0].sent, 48, FAULT_NONE, 1'b0, 0, 0));
      if (cmd_src_q.size() == 0)
        offered = new_cmd(0, 3000, 7);
      else
        offered = cmd_src_q[0];
      wait_core(test_rng.range(3, 30));
      release_core_reset();
      wait_scrub();
      wait_core(2);
      if (!offered.accepted)
        fail("dr6: descriptor offered in the first cycle after the scrub not accepted");
      wait_pdus_sent(500);
      drain(2000, "dr6 after reset");
      check_registers("dr6 after reset");

      // A late PDU on a re-enabled connection must not match an entry from before the reset.
      conn_config(2, 65536, 1'b1);
      if (late.size() > 1 && late[1].conn == 2)
        void'(send_pdu(late[1], late[1].sent, 40, FAULT_NONE, 1'b0, 0, 0));
      wait_pdus_sent(500);
      wait_core(40);
      check_registers("dr6 late PDU");
      target_auto = 1'b1;
      config_conns(0, 4, 65536);
      queue_config(0, 0, 1, 2, 3, 2);
      feed_remaining = 12;
      drain(20000, "dr6 traffic");
      check_registers("dr6 end");
    endtask

    // DR-7, eight segments on one connection and a header digest error
    task automatic test_dr7();
      Segment segs [$];
      Command cmds [$];
      fresh("dr7");
      conn_config(5, 1048576, 1'b1);
      queue_config(1, 5, -1, -1, -1, 3);
      conn_config(6, 65536, 1'b1);
      queue_config(2, 6, -1, -1, -1, 2);
      target_hold_new = 1'b1;
      mark_subs();
      cmds.push_back(new_cmd(1, 8192, 1));
      cmds.push_back(new_cmd(1, 4096, 2));
      cmds.push_back(new_cmd(1, 12288 - 5, 3));
      cmds.push_back(new_cmd(1, 8192, 4));
      wait_accepted(400);
      wait_subs(8, 400);
      cmds.push_back(new_cmd(1, 12288, 5));
      wait_accepted(400);
      for (int s = 0; s < 8; s++)
        if (entry[5][s] != null)
          segs.push_back(entry[5][s]);
      foreach (segs[i])
        untarget(segs[i]);
      target_hold_new = 1'b0;
      feed_queues = '{2};
      feed_len_max = 6000;
      feed_remaining = 6;
      for (int i = 0; i < 3; i++)
        void'(send_pdu(segs[i], 0, 1000 + 200 * i, FAULT_NONE, 1'b0, 0, 0));
      void'(send_pdu(segs[5], 0, 300, FAULT_HDGST, 1'b0, 0, 0));
      wait_pdus_sent(2000);
      drain(20000, "dr7");
      check_registers("dr7");
      tag_fill_check();
      check_registers("dr7 tags");
    endtask

    // data digest beat held back 50 cycles
    task automatic test_late_digest();
      Command cmd;
      Segment seg;
      Segment seg2;
      fresh("late_digest");
      conn_config(0, 1048576, 1'b1);
      queue_config(0, 0, -1, -1, -1, 1);
      target_auto = 1'b0;

      // digest alone in the last beat, wrong, held back
      cmd = new_cmd(0, 996, 5);
      wait_accepted(100);
      wait_segment(cmd, 0, seg);
      void'(send_pdu(seg, 0, 996, FAULT_NONE, 1'b1, 0, 50));
      wait_pdus_sent(1000);
      drain(2000, "late wrong digest");

      // the same with a good digest
      cmd = new_cmd(0, 996, 6);
      wait_accepted(100);
      wait_segment(cmd, 0, seg);
      void'(send_pdu(seg, 0, 996, FAULT_NONE, 1'b0, 0, 50));
      wait_pdus_sent(1000);
      drain(2000, "late good digest");

      // two segments with an early wrong digest, and the last PDU's digest split over two beats and held
      cmd = new_cmd(0, 1024 + 994, 7);
      wait_accepted(100);
      wait_segment(cmd, 0, seg);
      wait_segment(cmd, 1024, seg2);
      void'(send_pdu(seg, 0, 500, FAULT_NONE, 1'b1, 0, 0));
      void'(send_pdu(seg2, 0, 994, FAULT_NONE, 1'b0, 0, 50));
      void'(send_pdu(seg, 500, 524, FAULT_NONE, 1'b0, 0, 0));
      wait_pdus_sent(1000);
      drain(2000, "split digest");

      // wrong digest split over two beats, on the read's only PDU, held back
      cmd = new_cmd(0, 994, 8);
      wait_accepted(100);
      wait_segment(cmd, 0, seg);
      void'(send_pdu(seg, 0, 994, FAULT_NONE, 1'b1, 0, 50));
      wait_pdus_sent(1000);
      drain(2000, "split wrong digest");
      check_registers("late_digest");
    endtask

    // AHB abort while PDUs of the connection are in the ingress pipeline, then aborts raised by a repeated PDU
    task automatic test_abort_inflight();
      Segment segs [$];
      Command cmd;
      Segment seg;
      Segment other;
      fresh("abort_inflight");
      conn_config(4, 65536, 1'b1);
      queue_config(3, 4, -1, -1, -1, 2);
      for (int round = 0; round < 3; round++) begin
        conn_config(3, 1048576, 1'b1);
        queue_config(2, 3, -1, -1, -1, 3);
        target_hold_new = 1'b1;
        segs.delete();
        for (int i = 0; i < 4; i++) begin
          cmd = new_cmd(2, 4096, 8 * i + round);
          wait_accepted(100);
          wait_segment(cmd, 0, seg);
          untarget(seg);
          segs.push_back(seg);
        end
        feed_queues = '{3};
        feed_len_max = 3000;
        feed_remaining = 3;
        // a dense train of short PDUs on connection 3
        for (int k = 0; k < 14; k++)
          foreach (segs[i])
            if (segs[i].sent < segs[i].seglen - 200)
              void'(send_pdu(segs[i], segs[i].sent, test_rng.range(16, 200), FAULT_NONE, 1'b0, 0, 0));
        // more reads for connection 3, so that an issue choice meets the abort
        wait_core(test_rng.range(10, 40));
        for (int i = 0; i < 3; i++)
          void'(new_cmd(2, 4096, 5 * i + round));
        wait_core(test_rng.range(0, 20));
        reg_write(REG_ABORT, 32'd3);
        wait_pdus_sent(4000);
        wait_abort_idle(50);
        release_holds();
        drain(20000, "abort in the pipeline");
        check_registers("abort in the pipeline");
      end

      // A repeat that fails the DATAO check between two good PDUs of one slot. The third header comes
      // after the one that raises the abort, so it is dropped and the rest of its segment counts as lost.
      // The PDUs are 4 KiB and 8 KiB first, then two beats long, so that the headers are two cycles apart,
      // with the third moved back one cycle at a time.
      wait_abort_idle(50);
      conn_config(3, 1048576, 1'b1);
      queue_config(5, 3, -1, -1, -1, 4);
      target_hold_new = 1'b1;
      cmd = new_cmd(5, 16384, 3);
      wait_accepted(100);
      wait_segment(cmd, 0, seg);
      untarget(seg);
      wait_segment(cmd, 8192, other);
      untarget(other);
      target_hold_new = 1'b0;
      void'(send_pdu(seg, 0, 4096, FAULT_NONE, 1'b0, 0, 0));
      void'(send_pdu(seg, 0, 8192, FAULT_NONE, 1'b0, 0, 0));
      void'(send_pdu(seg, 4096, 4096, FAULT_NONE, 1'b0, 0, 0));
      wait_pdus_sent(2000);
      drain(4000, "repeat between good PDUs");
      if (cmd.placed != 4096 || cmd.lost != 12288)
        fail($sformatf("bench: repeat between good PDUs placed %0d and lost %0d, expected 4096 and 12288", cmd.placed, cmd.lost));
      check_registers("repeat between good PDUs");

      queue_config(6, 3, -1, -1, -1, 0);
      for (int gap = 0; gap < 8; gap++) begin
        wait_abort_idle(50);
        conn_config(3, 1048576, 1'b1);
        target_hold_new = 1'b1;
        segs.delete();
        cmd = new_cmd(6, 1024 + 16, gap);
        wait_accepted(100);
        for (int offset = 0; offset <= 1024; offset += 512) begin
          wait_segment(cmd, offset, seg);
          untarget(seg);
          segs.push_back(seg);
        end
        target_hold_new = 1'b0;
        void'(send_pdu(segs[2], 0, 8, FAULT_NONE, 1'b0, 0, 0));
        void'(send_pdu(segs[2], 0, 16, FAULT_NONE, 1'b0, 0, 0));
        void'(send_pdu(segs[2], 8, 8, FAULT_NONE, 1'b0, gap, 0));
        wait_pdus_sent(200);
        drain(2000, "repeat between two-beat PDUs");
        if (cmd.placed != 8 || cmd.lost != 1032)
          fail($sformatf("bench: repeat with the next header %0d cycles behind placed %0d and lost %0d, expected 8 and 1032",
                         gap + 2, cmd.placed, cmd.lost));
      end
      check_registers("repeat between two-beat PDUs");
    endtask

    // a repeated PDU: DATAO 0 and DATAL 4096 twice on an 8192-byte segment
    task automatic test_repeat_pdu();
      Command cmd;
      Segment seg;
      fresh("repeat_pdu");
      conn_config(0, 1048576, 1'b1);
      queue_config(0, 0, -1, -1, -1, 4);
      target_auto = 1'b0;
      cmd = new_cmd(0, 8192, 21);
      wait_accepted(100);
      wait_segment(cmd, 0, seg);
      void'(send_pdu(seg, 0, 4096, FAULT_NONE, 1'b0, 0, 0));
      void'(send_pdu(seg, 0, 4096, FAULT_NONE, 1'b0, 0, 0));
      wait_pdus_sent(1000);
      drain(4000, "repeated PDU");
      if (cmd.lost == 0)
        fail("bench: repeated PDU expected to lose bytes");
      check_registers("repeated PDU");
    endtask

    // A read whose path group has no enabled member, with a read of another group offered right behind it.
    // The first ends with NOPATH and no sub-command or host write, and the second goes ahead.
    task automatic test_empty_group();
      Command blocked [$];
      Command behind [$];
      Command held;
      Segment seg;
      fresh("empty_group");
      config_conns(0, 3, 65536);
      queue_config(0, 0, -1, -1, -1, 1);
      queue_config(1, 1, -1, -1, -1, 1);
      queue_config(2, 1, 2, -1, -1, 0);
      queue_config(3, 1, -1, -1, -1, 0);

      // ABORT of an idle connection, then a read on it
      reg_write(REG_ABORT, 32'd1);
      wait_abort_idle(50);
      blocked.push_back(new_cmd(1, 3000, 5));
      behind.push_back(new_cmd(0, 3000, 6));
      drain(4000, "read after ABORT");

      // header digest error on one member and a software disable of the other
      conn_config(1, 65536, 1'b1);
      conn_config(2, 65536, 1'b0);
      target_hold_new = 1'b1;
      held = new_cmd(1, 1024, 7);
      wait_accepted(100);
      wait_segment(held, 0, seg);
      untarget(seg);
      target_hold_new = 1'b0;
      void'(send_pdu(seg, 0, 100, FAULT_HDGST, 1'b0, 0, 0));
      wait_pdus_sent(200);
      blocked.push_back(new_cmd(2, 5000, 8));
      behind.push_back(new_cmd(0, 2000, 9));
      drain(4000, "read after a header digest error");

      // ABORT while the read waits at the head for room, with the other read queued behind it
      wait_abort_idle(50);
      conn_config(1, 4096, 1'b1);
      target_hold_new = 1'b1;
      mark_subs();
      held = new_cmd(3, 4096, 10);
      wait_accepted(100);
      wait_subs(8, 200);
      blocked.push_back(new_cmd(3, 700, 11));
      behind.push_back(new_cmd(0, 1500, 12));
      wait_accepted(100);
      wait_core(60);
      if (behind[2].segments != 0)
        fail("empty_group: a read went ahead of the read waiting at the head");
      reg_write(REG_ABORT, 32'd1);
      release_holds();
      drain(4000, "ABORT under a waiting read");

      foreach (blocked[i])
        if (!blocked[i].completed || !blocked[i].nopath || blocked[i].segments != 0 || blocked[i].written != 0)
          fail($sformatf("empty_group: read %0d on an empty group completed %0d, NOPATH %0d, %0d segments, %0d bytes written",
                         i, blocked[i].completed, blocked[i].nopath, blocked[i].segments, blocked[i].written));
      foreach (behind[i])
        if (!behind[i].completed || !plain(behind[i]) || behind[i].written != behind[i].length)
          fail($sformatf("empty_group: read %0d behind the empty group completed %0d with %0d of %0d bytes written",
                         i, behind[i].completed, behind[i].written, behind[i].length));
      check_registers("empty_group");
    endtask

    // Enables the connection with a window of 4096 bytes, which it must take whole in eight segments of
    // 512, and no ninth. This shows that its outstanding bytes are zero and all its slots free. The queue
    // holds the connection alone, with 512-byte segments.
    task automatic window_free(input int conn, input int queue, input string where);
      wait_abort_idle(50);
      conn_config(conn, 4096, 1'b1);
      target_hold_new = 1'b1;
      mark_subs();
      void'(new_cmd(queue, 4096, test_rng.range(0, 31)));
      wait_accepted(100);
      wait_subs(8, 200);
      void'(new_cmd(queue, 1, test_rng.range(0, 31)));
      wait_core(40);
      if (stat_subs != sub_mark + 8)
        fail($sformatf("%s: %0d sub-commands on connection %0d for a window of eight segments", where, stat_subs - sub_mark, conn));
      release_holds();
      drain(2000, {where, " window"});
    endtask

    // ABORT, or a header digest error, of the only eligible member of a group while its reads are being
    // issued. The request is moved one cycle at a time over the issue's choices, so that some land between
    // a choice's read of the connection and its writes. Every parent must complete with its bytes placed,
    // lost or not issued, and the connection must then take exactly its window in eight segments.
    task automatic test_abort_issue();
      Pdu p;
      AhbReq req;
      int conn;
      int queue;
      int busy [2];
      conn = 6;
      queue = 4;
      busy = '{0, 0};
      fresh("abort_issue");
      queue_config(queue, conn, -1, -1, -1, 0);
      pol_pdu_min = 32;
      pol_pdu_max = 32;
      pol_tiny = 0;
      pol_delay_max = 0;
      for (int round = 0; round < 36; round++) begin
        bit by_header;
        int delay;
        by_header = round >= 24;
        delay = by_header ? round - 24 : round;

        window_free(conn, queue, "abort_issue");

        // short reads, issued one after another, and the abort
        mark_subs();
        for (int i = 0; i < 16; i++)
          void'(new_cmd(queue, test_rng.range(1, 32), i + round));
        wait_subs(1, 200);
        wait_core(delay);
        if (by_header) begin
          // any command ID will do, since a header digest error aborts before the lookup
          p = new;
          p.tuser = conn;
          p.cccid = 16'(test_rng.next());
          p.datal = 8;
          p.fault = FAULT_HDGST;
          p.build(test_rng);
          pdu_q.push_front(p);
          while (p.arrival == 0)
            @(core_ticked);
          mark_subs();
        end else begin
          ahb_post(REG_ABORT, 1'b1, conn, 3'd2, req);
          while (!req.accepted)
            @(ahb_ticked);
          mark_subs();
          ahb_wait(req);
          if (req.resp != RESP_OKAY)
            fail($sformatf("abort_issue: ABORT write got response %0d", req.resp));
        end
        wait_pdus_sent(200);
        drain(4000, "abort_issue");
        if (stat_subs > sub_mark)
          busy[by_header]++;
      end
      $display("rds_tb: abort_issue: sub-commands issued after the request in %0d of 24 ABORT writes and %0d of 12 header errors",
               busy[0], busy[1]);
      if (busy[0] == 0 || busy[1] == 0)
        fail("bench: abort_issue never met the issue at work");
      check_registers("abort_issue");
    endtask

    // A table write by another requester in the edge after a header's entry update, while the next header
    // of the same slot reads the entry. The writers are the issue's entry write for another connection and
    // the abort's clears of another connection. The first header is two to four beats long, and the other
    // write moves one cycle at a time. The second header must find the first one's count and be placed.
    task automatic test_bypass_write();
      Command long_read;
      Command other;
      Segment seg;
      Segment other_seg;
      Segment walked [$];
      Command retired [$];
      Pdu p;
      fresh("bypass_write");
      conn_config(0, 1048576, 1'b1);
      conn_config(1, 1048576, 1'b1);
      conn_config(2, 1048576, 1'b1);
      queue_config(0, 0, -1, -1, -1, 6);
      queue_config(1, 1, -1, -1, -1, 0);
      queue_config(2, 2, -1, -1, -1, 0);
      target_auto = 1'b0;
      long_read = new_cmd(0, 32768, 1);
      wait_accepted(100);
      wait_segment(long_read, 0, seg);

      // issue's entry write
      for (int beats = 2; beats <= 4; beats++)
        for (int offset = -4; offset <= 12; offset++) begin
          int first_len;
          first_len = 32 * (beats - 1) - test_rng.range(0, 31);
          if (offset < 0) begin
            void'(send_pdu(seg, seg.sent, first_len, FAULT_NONE, 1'b0, 0, 0));
            void'(send_pdu(seg, seg.sent, test_rng.range(1, 32), FAULT_NONE, 1'b0, 0, 0));
            wait_core(-offset);
            other = new_cmd(1, test_rng.range(1, 64), offset & 31);
          end else begin
            other = new_cmd(1, test_rng.range(1, 64), offset & 31);
            wait_core(offset);
            void'(send_pdu(seg, seg.sent, first_len, FAULT_NONE, 1'b0, 0, 0));
            void'(send_pdu(seg, seg.sent, test_rng.range(1, 32), FAULT_NONE, 1'b0, 0, 0));
          end
          wait_pdus_sent(100);
          wait_segment(other, 0, other_seg);
          send_rest(other_seg, 64);
          wait_pdus_sent(100);
          wait_core(8);
        end

      // abort's entry clears, from a walk of eight entries of connection 2 after a header digest error, with
      // pairs of headers on connection 0 meanwhile
      for (int beats = 2; beats <= 4; beats++)
        for (int shift = 0; shift < 6; shift++) begin
          wait_abort_idle(50);
          conn_config(2, 1048576, 1'b1);
          mark_subs();
          walked.delete();
          retired.delete();
          for (int i = 0; i < 8; i++)
            retired.push_back(new_cmd(2, 512, i));
          wait_subs(8, 300);
          for (int s = 0; s < 8; s++)
            if (entry[2][s] != null)
              walked.push_back(entry[2][s]);
          if (walked.size() == 0) begin
            fail("bypass_write: no entry of connection 2 to walk");
          end else begin
            p = make_pdu(walked[0], 0, 8);
            p.fault = FAULT_HDGST;
            p.build(test_rng);
            pdu_q.push_back(p);
          end
          wait_core(2 + shift);
          for (int pair = 0; pair < 8; pair++) begin
            void'(send_pdu(seg, seg.sent, 32 * (beats - 1) - test_rng.range(0, 31), FAULT_NONE, 1'b0, pair % 3, 0));
            void'(send_pdu(seg, seg.sent, test_rng.range(1, 32), FAULT_NONE, 1'b0, 0, 0));
          end
          wait_pdus_sent(400);
          wait_completed(retired, 2000, "bypass_write walk");
        end

      if (seg.sent >= seg.seglen)
        fail("bench: bypass_write used up its segment");
      send_rest(seg, 4000);
      drain(4000, "bypass_write");
      if (!long_read.completed || !plain(long_read))
        fail("bypass_write: the read on connection 0 did not complete cleanly");
      check_registers("bypass_write");
    endtask

    // an AHB access in the first cycle after ahb_hresetn rises, with traffic running
    task automatic test_ahb_post_reset();
      AhbReq first;
      bit [31:0] data;
      bit [31:0] value;
      bit [11:0] addr;
      fresh("ahb_post_reset");
      config_conns(0, 2, 65536);
      queue_config(0, 0, 1, -1, -1, 2);
      feed_queues = '{0};
      feed_len_max = 6000;
      feed_remaining = 100000;
      for (int round = 0; round < 8; round++) begin
        if (round % 3 == 1)
          reg_write(REG_IRQ_ENABLE, 32'h1);
        wait_ahb(test_rng.range(0, 5));
        assert_ahb_reset();
        wait_ahb(test_rng.range(1, 5));
        value = test_rng.next();
        case (round % 4)
          0: begin
            addr = REG_QUEUE_SEG + 12'(4 * (8 + round));
            value = value & 32'hF;
            ahb_post(addr, 1'b1, value, 3'd2, first);
          end
          1: begin
            addr = REG_QUEUE_PATH + 12'(4 * (8 + round));
            ahb_post(addr, 1'b1, value, 3'd2, first);
          end
          2: begin
            addr = REG_ID;
            value = ID_VALUE;
            ahb_post(addr, 1'b0, 32'h0, 3'd2, first);
          end
          default: begin
            addr = REG_QUEUE_PATH;
            value = queue_path[0];
            ahb_post(addr, 1'b0, 32'h0, 3'd2, first);
          end
        endcase
        release_ahb_reset();
        ahb_wait(first);
        if (first.resp != RESP_OKAY)
          fail($sformatf("access to %h in the first cycle after AHB reset got response %0d", addr, first.resp));
        if (first.write)
          reg_read(addr, data);
        else
          data = first.rdata;
        if (data !== value)
          fail($sformatf("access to %h in the first cycle after AHB reset: %h, expected %h", addr, data, value));
        reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after AHB reset");
      end
      feed_remaining = 0;
      drain(20000, "ahb_post_reset");
      check_registers("ahb_post_reset");
    endtask

    // AHB accesses in each of the first four cycles after ahb_hresetn rises, with traffic running
    task automatic test_ahb_reset_exit();
      AhbReq pending_read;
      AhbReq first;
      bit [31:0] data;
      bit [31:0] value;
      bit [11:0] addr;
      fresh("ahb_reset_exit");
      config_conns(0, 2, 65536);
      queue_config(0, 0, 1, -1, -1, 2);
      feed_queues = '{0};
      feed_len_max = 6000;
      feed_remaining = 100000;

      // Other masters stay off the bus, so that each address phase lands in the cycle chosen.
      pol_ahb_noise = 0;
      for (int round = 0; round < 8; round++) begin
        assert_ahb_reset();
        wait_ahb(test_rng.range(1, 3));
        release_ahb_reset();
        wait_ahb(round % 4);
        if (round < 4) begin
          addr = REG_ID;
          value = ID_VALUE;
          ahb_post(addr, 1'b0, 32'h0, 3'd2, first);
        end else begin
          addr = REG_QUEUE_SEG + 12'(4 * (8 + round));
          value = test_rng.next() & 32'hF;
          ahb_post(addr, 1'b1, value, 3'd2, first);
        end
        ahb_wait(first);
        if (first.resp != RESP_OKAY)
          fail($sformatf("access to %h in cycle %0d after AHB reset got response %0d", addr, round % 4 + 1, first.resp));
        if (first.write)
          reg_read(addr, data);
        else
          data = first.rdata;
        if (data !== value)
          fail($sformatf("access to %h in cycle %0d after AHB reset: %h, expected %h", addr, round % 4 + 1, data, value));
      end

      // another slave's data phase holds hready low over the edge at which this slave leaves reset
      assert_ahb_reset();
      wait_ahb(2);
      release_ahb_reset();
      pol_ahb_noise = 100;
      pol_other_ready = 0;
      wait_ahb(3);
      pol_ahb_noise = 0;
      pol_other_ready = 60;
      reg_expect(REG_ID, ID_VALUE, "ID after wait states over the AHB reset exit");

      // A reset just after a core read raised its request, and a core read in the first cycle after it,
      // which must wait for the old acknowledge to fall.
      ahb_post(REG_QUEUE_PATH, 1'b0, 32'h0, 3'd2, pending_read);
      while (!pending_read.accepted)
        @(ahb_ticked);
      wait_ahb(1);
      assert_ahb_reset();
      wait_ahb(1);
      ahb_post(REG_QUEUE_PATH, 1'b0, 32'h0, 3'd2, first);
      release_ahb_reset();
      ahb_wait(first);
      if (first.resp != RESP_OKAY || first.rdata !== queue_path[0])
        fail($sformatf("core read right after an AHB reset that cut one: response %0d data %h, expected %h",
                       first.resp, first.rdata, queue_path[0]));

      pol_ahb_noise = 10;
      feed_remaining = 0;
      drain(20000, "ahb_reset_exit");
      check_registers("ahb_reset_exit");
    endtask

    // AHB READY ACROSS RESET
    // One access in the first cycle after ahb_hresetn rises. Another slave holds hready low at the last
    // hold_in_reset edges of the reset and the first hold_after edges after it. A looped fabric returns
    // ahb_hreadyout as hready throughout.
    task automatic ahb_first_access(input bit looped, input int hold_in_reset, input int hold_after,
                                    input bit [11:0] addr, input bit write, input bit [31:0] value, output AhbReq first,
                                    input bit late = 1'b0);
      int edges;
      ahb_in.ready_from_slave = looped;
      assert_ahb_reset();
      edges = stat_ahb_reset_edges;
      wait_ahb(2);
      ahb_hold_ticks = hold_in_reset + hold_after;
      wait_ahb(hold_in_reset);
      ahb_post(addr, write, value, 3'd2, first);
      release_ahb_reset(late);
      ahb_wait(first);
      if (stat_ahb_reset_edges - edges < 2 + hold_in_reset)
        fail($sformatf("bench: the reset value was judged at only %0d edges", stat_ahb_reset_edges - edges));
    endtask

    task automatic check_first_access(input AhbReq first, input bit [31:0] value, input bit held, input string where);
      bit [31:0] data;
      if (first.resp != RESP_OKAY) begin
        fail($sformatf("%s: access to %h in the first cycle after AHB reset got response %0d", where, first.addr,
                       first.resp));
        return;
      end
      // The internal reset ends at the second edge after the pin rises, inside the data phase.
      if (held && first.wait_cycles < 1)
        fail($sformatf("%s: access to %h ended before the slave's reset did", where, first.addr));
      if (first.write)
        reg_read(first.addr, data);
      else
        data = first.rdata;
      if (data !== value)
        fail($sformatf("%s: access to %h in the first cycle after AHB reset: %h, expected %h", where, first.addr,
                       data, value));
    endtask

    task automatic test_ahb_reset_ready();
      AhbReq first;
      AhbReq cut;
      bit [31:0] value;
      bit [31:0] previous;
      bit [11:0] addr;
      int hold_in_reset;
      int hold_after;
      int edges;
      fresh("ahb_reset_ready");
      config_conns(0, 2, 65536);
      queue_config(0, 0, 1, -1, -1, 2);
      feed_queues = '{0};
      feed_len_max = 6000;
      feed_remaining = 100000;
      pol_ahb_noise = 0;
      pol_other_ready = 100;

      // single-slave fabric
      for (int round = 0; round < 4; round++) begin
        value = test_rng.next();
        case (round)
          0: begin
            addr = REG_QUEUE_SEG + 12'(4 * 24);
            value = value & 32'h7;
            ahb_first_access(1'b1, 0, 0, addr, 1'b1, value, first);
          end
          1: begin
            addr = REG_ID;
            value = ID_VALUE;
            ahb_first_access(1'b1, 0, 0, addr, 1'b0, 32'h0, first);
          end
          2: begin
            addr = REG_QUEUE_PATH + 12'(4 * 25);
            ahb_first_access(1'b1, 0, 0, addr, 1'b1, value, first);
          end
          default: begin
            addr = REG_QUEUE_PATH;
            value = queue_path[0];
            ahb_first_access(1'b1, 0, 0, addr, 1'b0, 32'h0, first);
          end
        endcase
        check_first_access(first, value, 1'b1, "looped hready");
      end
      ahb_in.ready_from_slave = 1'b0;

      // another slave's wait states across the reset's end, ending at each of the first four edges after it
      for (int round = 0; round < 4; round++) begin
        hold_in_reset = 1 + round % 2;
        hold_after = round;
        if (round % 2 == 0) begin
          ahb_first_access(1'b0, hold_in_reset, hold_after, REG_ID, 1'b0, 32'h0, first);
          check_first_access(first, ID_VALUE, hold_after == 0, "hready held low");
        end else begin
          addr = REG_QUEUE_PATH + 12'(4 * (26 + round));
          value = test_rng.next();
          ahb_first_access(1'b0, hold_in_reset, hold_after, addr, 1'b1, value, first);
          check_first_access(first, value, hold_after == 0, "hready held low");
        end
      end

      // Late release. The first-cycle phase then meets two reset edges with hready low before it is served.
      for (int round = 0; round < 4; round++) begin
        bit looped;
        looped = round < 2;
        if (round % 2 == 0) begin
          ahb_first_access(looped, 0, 0, REG_ID, 1'b0, 32'h0, first, 1'b1);
          check_first_access(first, ID_VALUE, 1'b1, "late release");
        end else begin
          addr = REG_QUEUE_PATH + 12'(4 * (18 + round));
          value = test_rng.next();
          ahb_first_access(looped, 0, 0, addr, 1'b1, value, first, 1'b1);
          check_first_access(first, value, 1'b1, "late release");
        end
      end
      ahb_in.ready_from_slave = 1'b0;

      // Reset again in the held data phase of a core write, before and after its request rises, with a looped
      // fabric or with hready held low by another slave over the second reset. The write lands whole or not at
      // all, and nothing of it comes back after the second reset.
      for (int round = 0; round < 6; round++) begin
        bit looped;
        looped = round % 2 == 0;
        addr = REG_QUEUE_PATH + 12'(4 * (12 + round));
        previous = queue_path[12 + round];
        value = ~previous;
        ahb_in.ready_from_slave = looped;
        assert_ahb_reset();
        wait_ahb(2);
        ahb_post(addr, 1'b1, value, 3'd2, cut);
        release_ahb_reset();
        while (!cut.accepted)
          @(ahb_ticked);
        wait_ahb(2 * (round / 2));
        if (cut.done)
          fail("bench: the write ended before the reset meant to cut it");
        if (!looped)
          ahb_hold_ticks = 5;
        assert_ahb_reset();
        edges = stat_ahb_reset_edges;
        wait_ahb(3);
        if (cut.resp != RESP_RESET)
          fail($sformatf("bench: the write to %h was not cut by the reset", addr));
        ahb_post(addr, 1'b0, 32'h0, 3'd2, first);
        release_ahb_reset();
        ahb_wait(first);
        if (stat_ahb_reset_edges - edges < 3)
          fail($sformatf("bench: the reset value was judged at only %0d edges", stat_ahb_reset_edges - edges));
        if (first.resp != RESP_OKAY || (first.rdata !== previous && first.rdata !== value))
          fail($sformatf("read of %h after a reset that cut its write: response %0d data %h, expected %h or %h",
                         addr, first.resp, first.rdata, previous, value));
        queue_path[12 + round] = first.rdata;
        wait_ahb(4);
        reg_expect(addr, first.rdata, "QUEUE_PATH some cycles after a reset that cut its write");
      end
      ahb_in.ready_from_slave = 1'b0;

      pol_ahb_noise = 10;
      pol_other_ready = 60;
      feed_remaining = 0;
      drain(20000, "ahb_reset_ready");
      check_config_readback("ahb_reset_ready", 32'hFFFF_FFFF);
      check_registers("ahb_reset_ready");
    endtask

    // TEST MODE
    // Test mode hands both reset pins straight to the flops, so a core reset ends at the first edge after
    // core_rst_n rises and every register answers while the pins are high.
    task automatic test_test_mode();
      fresh("test_mode");
      drive_test_mode(1'b1);
      wait_core(4);
      check_registers("test mode");

      core_reset(test_rng.range(4, 24));
      if (scrub_cycles > 1 + 128)
        fail($sformatf("test mode: scrub ended %0d cycles after core_rst_n rose, expected the first edge and 128 cycles",
                       scrub_cycles));
      check_registers("test mode after core reset");

      assert_ahb_reset();
      wait_ahb(test_rng.range(2, 6));
      release_ahb_reset();
      wait_ahb(2);
      reg_expect(REG_ID, ID_VALUE, "test mode after AHB reset: ID");
      check_registers("test mode after AHB reset");

      drive_test_mode(1'b0);
      wait_core(4);
      check_registers("test mode left");
    endtask

    // TOP SUB-COMMAND MACRO
    // The sixteen connections below NUM_CONN share the last sub-command table macro, and are the rows that a
    // larger NUM_CONN adds. They carry traffic through shared groups with small windows, fill all 128 entries
    // of the macro at once, meet framing, lookup and range errors and ABORT writes, and a PDU carries the first
    // connection ID past them.
    task automatic test_top_rows();
      int first;
      int conn;
      int window [16];
      int aborted [4];
      Segment segs [$];
      Segment held [$];
      Command cmds [$];
      Pdu p;
      bit [31:0] data;
      first = num_conn - 16;
      fresh("top_rows");
      $display("rds_tb: top macro with connections %0d to %0d", first, num_conn - 1);

      // traffic, with windows of one to a few segments so that the issue waits for room
      for (int i = 0; i < 16; i++) begin
        window[i] = 512 * (2 + (i + seed) % 5) + 1 + (61 * i + 17 * seed) % 511;
        conn_config(first + i, window[i], 1'b1);
      end
      for (int q = 0; q < 4; q++)
        queue_config(q, first + 4 * q, first + 4 * q + 1, first + 4 * q + 2, first + 4 * q + 3, q % 3);
      queue_config(4, first, first + 5, first + 10, first + 15, 0);
      queue_config(5, first + 15, first + 9, first + 6, first + 3, 1);
      check_config_readback("top rows setup", 32'h3F);
      feed_queues = '{0, 1, 2, 3, 4, 5};
      feed_len_max = 9000;
      feed_remaining = 60;
      drain(30000, "top rows traffic");
      check_registers("top rows traffic");

      // every entry of the macro held at once, and a read behind them that finds no free slot
      for (int i = 0; i < 16; i++)
        conn_config(first + i, 1048576, 1'b1);
      for (int q = 0; q < 4; q++)
        queue_config(q, first + 4 * q, first + 4 * q + 1, first + 4 * q + 2, first + 4 * q + 3, 0);
      target_hold_new = 1'b1;
      mark_subs();
      cmds.delete();
      for (int i = 0; i < 16; i++)
        cmds.push_back(new_cmd(i % 4, 4096 - 512 * (i / 4 % 2) + 512 * (i / 8), i));
      wait_accepted(2000);
      wait_subs(128, 2000);
      void'(new_cmd(4, 512, 7));
      wait_accepted(400);
      wait_core(60);
      if (stat_subs != sub_mark + 128)
        fail($sformatf("top rows: %0d sub-commands with every slot of connections %0d to %0d taken", stat_subs - sub_mark,
                       first, num_conn - 1));
      for (int c = first; c < num_conn; c++)
        for (int s = 0; s < 8; s++)
          if (entry[c][s] == null)
            fail($sformatf("top rows: slot %0d of connection %0d free with every slot expected taken", s, c));
      release_holds();
      drain(20000, "top rows full macro");
      check_registers("top rows full macro");

      // framing error, then a lookup miss by tag and a range failure, each beside traffic of the other groups
      err_conn_window = 65536;
      queue_config(7, first + 9, -1, -1, -1, 2);
      error_case("top rows: PLEN", first + 9, 7, FAULT_PLEN);

      $display("rds_tb: top rows lookup miss");
      queue_config(8, first + 11, -1, -1, -1, 3);
      background(4);
      error_reads(first + 11, 8, 1, 4096, segs);
      p = make_pdu(segs[0], 0, 200);
      p.cccid[15:8] = p.cccid[15:8] + 8'd1;
      p.build(test_rng);
      pdu_q.push_back(p);
      wait_pdus_sent(1000);
      drain(20000, "top rows lookup miss");
      check_registers("top rows lookup miss");

      $display("rds_tb: top rows range failure");
      queue_config(9, first + 12, -1, -1, -1, 3);
      background(4);
      error_reads(first + 12, 9, 1, 4096, segs);
      void'(send_pdu(segs[0], 0, 512, FAULT_NONE, 1'b0, 0, 0));
      void'(send_pdu(segs[0], 700, 100, FAULT_NONE, 1'b0, 0, 0));
      wait_pdus_sent(1000);
      drain(20000, "top rows range failure");
      check_registers("top rows range failure");

      // ABORT of one connection in each group of four, with eight segments outstanding and some of their data
      // placed. The connection then takes its whole window again.
      aborted = '{first, first + 5, first + 10, first + 15};
      foreach (aborted[k]) begin
        conn = aborted[k];
        $display("rds_tb: top rows ABORT of connection %0d", conn);
        wait_abort_idle(50);
        conn_config(conn, 1048576, 1'b1);
        queue_config(10, conn, -1, -1, -1, 1);
        target_hold_new = 1'b1;
        mark_subs();
        cmds.delete();
        cmds.push_back(new_cmd(10, 1024 * 5, 2 * k));
        cmds.push_back(new_cmd(10, 1024 * 3 + 300, 2 * k + 1));
        wait_accepted(400);
        wait_subs(8, 600);
        held.delete();
        for (int s = 0; s < 8; s++)
          if (entry[conn][s] != null)
            held.push_back(entry[conn][s]);
        foreach (held[i])
          untarget(held[i]);
        target_hold_new = 1'b0;
        for (int i = 0; i < 3 && i < held.size(); i++)
          void'(send_pdu(held[i], 0, 300 + 200 * i, FAULT_NONE, 1'b0, 0, 0));
        wait_pdus_sent(1000);
        wait_core(40);
        reg_write(REG_ABORT, conn);
        reg_read(REG_ABORT, data);
        if (data[6:0] != conn || data[30:7] != 0)
          fail($sformatf("ABORT reads %h after an abort of connection %0d", data, conn));
        wait_abort_idle(50);
        reg_expect(REG_ABORT, conn, "ABORT once the abort of a top connection is done");
        drain(20000, "top rows ABORT");
        foreach (cmds[i])
          if (!cmds[i].completed || cmds[i].lost == 0)
            fail($sformatf("top rows: read %0d on aborted connection %0d completed %0d with %0d bytes lost", i, conn,
                           cmds[i].completed, cmds[i].lost));
        queue_config(10, conn, -1, -1, -1, 0);
        window_free(conn, 10, "top rows after ABORT");
        check_registers("top rows ABORT");
      end

      // Connection IDs from NUM_CONN up are dropped as connection errors without an abort, while a PDU of the
      // last connection is placed.
      if (num_conn < 128) begin
        $display("rds_tb: top rows connection IDs past NUM_CONN");
        conn = num_conn - 1;
        queue_config(11, conn, -1, -1, -1, 2);
        error_reads(conn, 11, 1, 2048, segs);
        p = make_pdu(segs[0], 0, 300);
        p.tuser = num_conn;
        p.build(test_rng);
        pdu_q.push_back(p);
        wait_pdus_sent(200);
        wait_core(40);
        check_registers("connection ID at NUM_CONN");
        p = make_pdu(segs[0], 0, 300);
        p.tuser = 127;
        p.build(test_rng);
        pdu_q.push_back(p);
        send_rest(segs[0], 600);
        wait_pdus_sent(1000);
        drain(20000, "connection IDs past NUM_CONN");
        if (!segs[0].cmd.completed || !plain(segs[0].cmd))
          fail($sformatf("top rows: read on connection %0d did not complete cleanly beside IDs past NUM_CONN", conn));
        check_registers("connection IDs past NUM_CONN");
      end
    endtask

    // DEBIT AND CREDIT ON EVERY ROW
    // Each connection in turn takes a train of two- and three-beat PDUs on one segment while the issue
    // credits it with seven more, so that a debit and a credit of the same row meet in one cycle on every
    // connection. The count must then take the connection's window exactly.
    task automatic test_debit_credit();
      Command cmd;
      Command more;
      Segment seg;
      Pdu first;
      int offset;
      int datal;
      fresh("debit_credit");
      for (int c = 0; c < num_conn; c++) begin
        target_auto = 1'b0;
        conn_config(c, 1048576, 1'b1);
        queue_config(0, c, -1, -1, -1, 0);
        cmd = new_cmd(0, 512, c);
        wait_accepted(100);
        wait_segment(cmd, 0, seg);

        // headers two cycles apart, with every fourth PDU three beats long
        offset = 0;
        first = null;
        for (int k = 0; offset < 480; k++) begin
          datal = (k % 4 == 3) ? 48 : 16;
          if (datal > 480 - offset)
            datal = 480 - offset;
          if (first == null)
            first = send_pdu(seg, offset, datal, FAULT_NONE, 1'b0, 0, 0);
          else
            void'(send_pdu(seg, offset, datal, FAULT_NONE, 1'b0, 0, 0));
          offset += datal;
        end
        while (first.arrival == 0)
          @(core_ticked);
        more = new_cmd(0, 7 * 512, c + 1);
        wait_pdus_sent(400);
        void'(send_pdu(seg, 480, 32, FAULT_NONE, 1'b0, 0, 0));
        wait_accepted(100);
        for (int i = 1; i < 8; i++) begin
          Segment other;
          wait_segment(more, 512 * (i - 1), other);
          send_rest(other, 512);
        end
        drain(4000, "debit and credit");

        // a lost or doubled credit shows as an underflow or as a window taken short
        target_auto = 1'b1;
        window_free(c, 0, $sformatf("debit and credit on connection %0d", c));
        if (c % 16 == 15)
          check_registers($sformatf("debit and credit to %0d", c));
      end
    endtask

    // CONNECTION SWEEP
    // Every connection is read through each issue read port. Then each in turn fills its window exactly
    // while the data are held, takes a stream of small PDUs whose debits meet its credits, and loses its
    // connection to a header digest error with PDUs of its segments behind it. Windows differ between
    // neighbours and in their low bits, and every connection is enabled before the first abort, so a
    // window, count or abort that reaches the wrong row shows. At the end no queue may issue on an
    // aborted connection.
    task automatic test_connections();
      int window [MAXC];
      Segment segs [$];
      Segment hit;
      int member [4];
      int groups;
      bit wide_segment;
      int first_len;
      fresh("connections");
      pol_delay_max = 4;
      for (int c = 0; c < num_conn; c++) begin
        window[c] = 512 * (2 + (c + seed) % 6) + 1 + (97 * c + 31 * seed) % 511;
        conn_config(c, window[c], 1'b1);
      end

      // Four held segments go to the four members in member order, and each group of four connections
      // turns through the members, so that every connection is read through every issue read port.
      for (int first = 0; first + 3 < num_conn; first += 4)
        for (int turn = 0; turn < 4; turn++) begin
          for (int m = 0; m < 4; m++)
            member[m] = first + (m + turn) % 4;
          queue_config(0, member[0], member[1], member[2], member[3], 0);
          target_hold_new = 1'b1;
          mark_subs();
          void'(new_cmd(0, 2048, first + turn));
          wait_accepted(100);
          wait_subs(4, 200);
          wait_core(8);
          release_holds();
          drain(4000, "read ports");
        end
      check_registers("read ports");

      for (int c = 0; c < num_conn; c++) begin
        for (int m = 0; m < 4; m++)
          member[m] = (m == c % 4) ? c : -1;
        queue_config(0, member[0], member[1], member[2], member[3], 0);

        // A read of exactly the window fits whole, and a read of one byte behind it must wait for room. A
        // configuration write to another connection meanwhile leaves this one's count alone.
        target_hold_new = 1'b1;
        mark_subs();
        void'(new_cmd(0, window[c], c));
        void'(new_cmd(0, 1, c + 1));
        wait_accepted(100);
        wait_subs((window[c] + 511) / 512, 200);
        conn_config((c + 1) % num_conn, window[(c + 1) % num_conn], 1'b1);
        release_holds();
        drain(4000, "connection window");

        // Small PDUs of two and three beats debit the connection while the issue credits it.
        pol_pdu_min = 1;
        pol_pdu_max = 48;
        pol_tiny = 0;
        pol_delay_max = 0;
        target_hold_new = 1'b1;
        mark_subs();
        void'(new_cmd(0, 512, c + 2));
        wait_accepted(100);
        wait_subs(1, 200);
        release_holds();
        void'(new_cmd(0, 2048, c + 3));
        drain(4000, "connection stream");
        policy_default();
        pol_delay_max = 4;

        // Header digest error, then PDUs that the abort must drop. On one connection of each sub-command
        // table macro the segment is 16 KiB and has received over 8 KiB when the abort retires it.
        wide_segment = (c % 16 == 5);
        first_len = wide_segment ? 10920 : 100;
        if (wide_segment)
          queue_config(0, member[0], member[1], member[2], member[3], 5);
        target_hold_new = 1'b1;
        mark_subs();
        void'(new_cmd(0, wide_segment ? 16384 + 512 : window[c] - window[c] % 512, c + 7));
        wait_accepted(100);
        wait_subs(wide_segment ? 1 : window[c] / 512, 200);
        segs.delete();
        for (int s = 0; s < 8; s++)
          if (entry[c][s] != null)
            segs.push_back(entry[c][s]);
        foreach (segs[i])
          untarget(segs[i]);
        target_hold_new = 1'b0;
        // Every PDU behind the error starts at the bytes that its segment has received, so that it
        // would be placed if the connection still took headers.
        if (segs.size() > 0) begin
          hit = segs[segs.size() > 1 ? 1 : 0];
          void'(send_pdu(segs[0], 0, first_len, FAULT_NONE, 1'b0, 0, 0));
          void'(send_pdu(hit, (hit == segs[0]) ? first_len : 0, 100, FAULT_HDGST, 1'b0, 0, 0));
          for (int i = 0; i < 8; i++)
            void'(send_pdu(segs[i % segs.size()], (i % segs.size() == 0) ? first_len : 0, 4, FAULT_NONE, 1'b0, 0, 0));
        end
        wait_pdus_sent(2000);
        drain(4000, "connection abort");
        if (c % 16 == 15)
          check_registers($sformatf("connections to %0d", c));
      end

      // Connection 0 carries data again, which confirms the last abort. Groups of aborted connections
      // then have no path.
      conn_config(0, 65536, 1'b1);
      queue_config(0, 0, -1, -1, -1, 1);
      void'(new_cmd(0, 3000, 1));
      drain(4000, "connection 0 again");
      groups = 0;
      for (int q = 1; q < QUEUES && 4 * q - 3 < num_conn; q++) begin
        for (int m = 0; m < 4; m++)
          member[m] = (4 * q - 3 + m < num_conn) ? 4 * q - 3 + m : -1;
        queue_config(q, member[0], member[1], member[2], member[3], 0);
        groups++;
      end

      // Completions are held back long enough for the completion queue to fill, so that a descriptor
      // error and a read with no path each wait for room in it.
      pol_cpl_ready = 0;
      for (int q = 1; q <= groups / 2; q++) begin
        void'(new_cmd(q, 600, q));
        if (q >= 7 && q <= 10)
          void'(new_cmd(q, 0, q));
      end
      wait_core(200);
      pol_cpl_ready = 100;
      wait_core(60);
      pol_cpl_ready = 0;
      for (int i = 0; i < 8; i++)
        void'(new_cmd(1, (i % 2 == 0) ? 0 : MAX_LENGTH + 1, i));
      for (int q = groups / 2 + 1; q <= groups; q++)
        void'(new_cmd(q, 600, q));
      wait_core(200);
      pol_cpl_ready = 100;
      drain(4000, "no path after aborts");
      check_registers("connections end");
    endtask

    // DISPATCH
    function automatic real test_watchdog_ns(string name);
      case (name)
        "workload": return 30000.0;
        "b2b": return 20000.0;
        "backpressure": return 60000.0;
        "resets": return 40000.0;
        "errors": return 120000.0;
        "connections": return 150000.0;
        "directed": return 300000.0;
        default: return 40000.0;
      endcase
    endfunction

    task automatic run_one(input string name);
      case (name)
        "workload": test_workload();
        "b2b": test_b2b();
        "backpressure": test_backpressure();
        "resets": test_resets();
        "errors": test_errors();
        "top_rows": test_top_rows();
        "debit_credit": test_debit_credit();
        "dr2": test_dr2();
        "counter_rows": test_counter_rows();
        "counter_expect": test_counter_expect();
        "counter_starve": test_counter_starve();
        "abort_send": test_abort_send();
        "irq_read": test_irq_read();
        "dr3": test_dr3();
        "dr6": test_dr6();
        "dr7": test_dr7();
        "late_digest": test_late_digest();
        "abort_inflight": test_abort_inflight();
        "repeat_pdu": test_repeat_pdu();
        "empty_group": test_empty_group();
        "abort_issue": test_abort_issue();
        "bypass_write": test_bypass_write();
        "test_mode": test_test_mode();
        "ahb_post_reset": test_ahb_post_reset();
        "ahb_reset_exit": test_ahb_reset_exit();
        "ahb_reset_ready": test_ahb_reset_ready();
        "connections": test_connections();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    task automatic run_test(input string name);
      string names [$];
      fork
        feeder();
      join_none
      if (name == "directed")
        names = '{"dr2", "dr3", "dr6", "dr7", "late_digest", "abort_inflight", "repeat_pdu", "empty_group",
                 "abort_issue", "bypass_write", "ahb_post_reset", "ahb_reset_exit", "ahb_reset_ready", "connections",
                 "test_mode", "top_rows", "debit_credit", "counter_rows", "counter_expect",
                 "counter_starve", "abort_send", "irq_read"};
      else begin
        int first;
        first = 0;
        for (int i = 0; i <= name.len(); i++)
          if (i == name.len() || name[i] == ",") begin
            names.push_back(name.substr(first, i - 1));
            first = i + 1;
          end
      end
      foreach (names[i])
        run_one(names[i]);
    endtask
