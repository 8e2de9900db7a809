    // CORE DOMAIN STATE
    localparam int MAXC = 128;
    localparam int SNAP = 64;

    typedef struct {
      bit en_def;
      bit en_pos;
      bit free_def;
      bit free_pos;
      longint lo;
      longint hi;
      longint wlo;
      longint whi;
    } snap_t;

    int cyc = 0;
    bit core_checking = 1'b0;
    bit core_in_reset = 1'b0;
    bit scrub_active = 1'b0;
    int scrub_ticks = 0;
    int scrub_limit = 160;
    int scrub_cycles = 0;
    realtime scrub_end_time = 0;
    realtime core_release_time = 0;
    int num_conn = 96;

    // connection model
    bit conn_en [MAXC];
    int conn_win [MAXC];
    int conn_out [MAXC];
    int conn_free [MAXC];
    Segment entry [MAXC][8];
    bit conn_cfg_pend [MAXC];
    bit conn_cfg_pend_en [MAXC];
    int conn_cfg_pend_win [MAXC];
    bit conn_abort_pend [MAXC];
    int conn_abort_cycle [MAXC];
    int abort_trigger = -1;
    // Effects of headers that the block may not have processed yet. A header is known to be
    // processed once a host write of its own PDU or of a later one has left.
    int pend_debit [MAXC];
    int pend_free [MAXC];
    int conn_epoch [MAXC];
    bit abort_unconfirmed [MAXC];
    int abort_arrival [MAXC];
    Pdu confirm_q [$];
    snap_t snap [SNAP][MAXC];

    // queue and register model
    bit [31:0] queue_path [QUEUES];
    bit [3:0] queue_seg [QUEUES];
    int conn_select = 0;
    int unsigned cnt_hdgst = 0;
    int unsigned cnt_ddgst = 0;
    int unsigned cnt_frame = 0;
    int unsigned cnt_check = 0;
    int unsigned cnt_aborts = 0;
    int unsigned cnt_pdus = 0;
    bit [31:0] err_info = '0;
    int err_info_arrival = 0;
    realtime core_reset_time = 0;
    bit fatal = 1'b0;
    int abort_last_conn = 0;

    // commands and parents
    Command cmd_src_q [$];
    Command issue_q [$];
    Command live [int];
    int live_count = 0;
    int tag_owner [TAGS];
    bit handle_busy [1024];
    int next_handle = 0;
    int next_serial = 1;
    int last_sub_cycle = -1000;
    int stall_ticks = 0;
    ExpLine exp_q [$];
    Pdu maybe_list [$];

    // capsule target and PDU source
    Segment tgt_segs [$];
    Pdu pdu_q [$];
    Pdu cur_pdu = null;
    int cur_beat = 0;
    bit beat_presented = 1'b0;
    bit pdu_fire_last = 1'b0;
    bit cmd_fire_last = 1'b0;
    int cmd_gap = 0;
    Segment last_target_seg = null;
    bit target_auto = 1'b1;
    bit target_hold_new = 1'b0;
    bit hold_conn [MAXC];

    // traffic policy
    int pol_pdu_min = 64;
    int pol_pdu_max = 2048;
    int pol_tiny = 5;
    int pol_gap_pdu = 0;
    int pol_gap_beat = 0;
    int pol_cmd_gap = 0;
    int pol_delay_min = 0;
    int pol_delay_max = 16;
    int pol_stick = 0;
    int pol_ddgst_bad = 0;
    int pol_sub_ready = 100;
    int pol_hw_ready = 100;
    int pol_cpl_ready = 100;
    int pol_sub_burst = 0;
    int pol_hw_burst = 0;
    int pol_cpl_burst = 0;
    int pol_burst_max = 24;
    int sub_stall = 0;
    int hw_stall = 0;
    int cpl_stall = 0;

    // output hold state
    bit sub_held = 1'b0;
    bit hw_held = 1'b0;
    bit cpl_held = 1'b0;
    bit [95:0] sub_last = '0;
    bit [63:0] hw_last_addr = '0;
    bit [255:0] hw_last_data = '0;
    bit [31:0] hw_last_strb = '0;
    bit [31:0] cpl_last = '0;
    Segment sub_cur = null;
    ExpLine hw_cur = null;
    Command cpl_cur = null;

    // measurement and statistics
    bit measure_on = 1'b0;
    int measure_cycles = 0;
    int measure_beats = 0;
    int measure_dry = 0;
    bit full_rate_on = 1'b0;
    int full_rate_misses = 0;
    int stat_commands = 0;
    int stat_pdus = 0;
    int stat_beats = 0;
    int stat_writes = 0;
    int stat_completions = 0;
    int stat_timed_aborts = 0;
    int stat_subs = 0;

    // INITIAL STATE
    function automatic void model_init();
      for (int c = 0; c < MAXC; c++) begin
        conn_en[c] = 1'b0;
        conn_win[c] = 0;
        conn_out[c] = 0;
        conn_free[c] = 8;
        conn_cfg_pend[c] = 1'b0;
        conn_cfg_pend_en[c] = 1'b0;
        conn_cfg_pend_win[c] = 0;
        conn_abort_pend[c] = 1'b0;
        conn_abort_cycle[c] = -100000;
        hold_conn[c] = 1'b0;
        pend_debit[c] = 0;
        pend_free[c] = 0;
        conn_epoch[c] = 0;
        abort_unconfirmed[c] = 1'b0;
        abort_arrival[c] = 0;
        for (int s = 0; s < 8; s++)
          entry[c][s] = null;
        for (int i = 0; i < SNAP; i++)
          snap[i][c] = '{default: 0};
      end
      for (int q = 0; q < QUEUES; q++) begin
        queue_path[q] = '0;
        queue_seg[q] = '0;
      end
      for (int t = 0; t < TAGS; t++)
        tag_owner[t] = -1;
      for (int h = 0; h < 1024; h++)
        handle_busy[h] = 1'b0;
      live.delete();
      issue_q.delete();
      exp_q.delete();
      maybe_list.delete();
      tgt_segs.delete();
      pdu_q.delete();
      cmd_src_q.delete();
    endfunction

    // A core reset clears every piece of core state. Descriptors and the PDU that the sources
    // still offer stay offered, since their senders are not reset.
    function automatic void model_core_reset();
      note("model: core reset");
      for (int c = 0; c < MAXC; c++) begin
        conn_en[c] = 1'b0;
        conn_win[c] = 0;
        conn_out[c] = 0;
        conn_free[c] = 8;
        conn_cfg_pend[c] = 1'b0;
        conn_abort_pend[c] = 1'b0;
        conn_abort_cycle[c] = -100000;
        pend_debit[c] = 0;
        pend_free[c] = 0;
        conn_epoch[c]++;
        abort_unconfirmed[c] = 1'b0;
        for (int s = 0; s < 8; s++)
          entry[c][s] = null;
      end
      for (int q = 0; q < QUEUES; q++) begin
        queue_path[q] = '0;
        queue_seg[q] = '0;
      end
      conn_select = 0;
      cnt_hdgst = 0;
      cnt_ddgst = 0;
      cnt_frame = 0;
      cnt_check = 0;
      cnt_aborts = 0;
      cnt_pdus = 0;
      err_info = '0;
      err_info_arrival = 0;
      fatal = 1'b0;
      abort_last_conn = 0;
      foreach (live[handle]) begin
        handle_busy[handle] = 1'b0;
        live[handle].completed = 1'b1;
      end
      live.delete();
      live_count = 0;
      for (int t = 0; t < TAGS; t++)
        tag_owner[t] = -1;
      issue_q.delete();
      exp_q.delete();
      maybe_list.delete();
      confirm_q.delete();
      tgt_segs.delete();
      last_sub_cycle = -1000;
      stall_ticks = 0;
      sub_held = 1'b0;
      hw_held = 1'b0;
      cpl_held = 1'b0;
      sub_cur = null;
      hw_cur = null;
      cpl_cur = null;
      core_reset_time = $realtime;
      foreach (cmd_src_q[i])
        handle_busy[cmd_src_q[i].handle] = 1'b1;
    endfunction

    // CORE TICK
    // Runs a quarter period after each rising edge of core_clk. Outputs seen here hold until
    // the next edge, and inputs driven here are taken at that edge.
    function automatic void core_tick();
      cyc++;
      core_in.scan_in = 16'(core_rng.next());

      if (core_rst_n !== 1'b1) begin
        core_reset_tick();
        snapshot();
        return;
      end
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        scrub_active = 1'b1;
        scrub_ticks = 0;
      end
      if (core_checking)
        check_known_core();
      if (scrub_active)
        scrub_tick();

      while (confirm_q.size() > 0 && confirm_q[0].confirm_cycle <= cyc)
        confirm(confirm_q.pop_front());

      // outputs first, as they show the state after the last edge
      draw_sink_readies();
      sub_monitor();
      hw_monitor();
      cpl_monitor();

      // inputs taken at the next edge
      cmd_source();
      pdu_source();

      snapshot();
      issue_watch();
      measure_tick();
    endfunction

    function automatic void check_known_core();
      if ($isunknown({vif.cmd_ready, vif.pdu_tready, vif.sub_valid, vif.hw_valid, vif.cpl_valid}))
        fail($sformatf("unknown control output: cmd_ready %b pdu_tready %b sub_valid %b hw_valid %b cpl_valid %b",
                       vif.cmd_ready, vif.pdu_tready, vif.sub_valid, vif.hw_valid, vif.cpl_valid));
    endfunction

    function automatic void core_reset_tick();
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        scrub_active = 1'b0;
        model_core_reset();
      end
      if (core_checking && {vif.cmd_ready, vif.pdu_tready, vif.sub_valid, vif.hw_valid, vif.cpl_valid} !== 5'b0)
        fail($sformatf("port active in core reset: cmd_ready %b pdu_tready %b sub_valid %b hw_valid %b cpl_valid %b",
                       vif.cmd_ready, vif.pdu_tready, vif.sub_valid, vif.hw_valid, vif.cpl_valid));
      draw_sink_readies();

      // A transfer that the last tick saw happened at the edge before the reset fell.
      if (cmd_fire_last) begin
        void'(cmd_src_q.pop_front());
        cmd_fire_last = 1'b0;
      end
      core_in.cmd_valid = (cmd_src_q.size() > 0);
      if (core_in.cmd_valid)
        core_in.cmd_data = head_descriptor();
      if (pdu_fire_last) begin
        cur_beat++;
        beat_presented = 1'b0;
        pdu_fire_last = 1'b0;
        if (cur_pdu != null && cur_beat >= cur_pdu.beat_data.size())
          cur_pdu = null;
      end
      // A PDU cut by the reset is given up, so that the stream restarts on a header.
      if (cur_pdu != null && cur_beat > 0) begin
        cur_pdu = null;
        beat_presented = 1'b0;
        core_in.pdu_tvalid = 1'b0;
      end
      if (beat_presented)
        core_in.pdu_tvalid = 1'b1;
    endfunction

    function automatic void scrub_tick();
      scrub_ticks++;
      if (vif.cmd_ready === 1'b1 || vif.pdu_tready === 1'b1) begin
        if (!(vif.cmd_ready === 1'b1 && vif.pdu_tready === 1'b1))
          fail($sformatf("cmd_ready %b and pdu_tready %b do not rise together after the scrub", vif.cmd_ready, vif.pdu_tready));
        // The reset synchronizer releases on the second edge after core_rst_n rises, and the scrub's 128
        // cycles follow it. Test mode hands the pin to the flops, so the release is the first edge.
        if (scrub_ticks - 1 < (test_mode ? 0 : 2) + 128)
          fail($sformatf("scrub ended %0d cycles after core_rst_n rose, before the release edge and 128 cycles",
                         scrub_ticks - 1));
        scrub_cycles = scrub_ticks - 1;
        scrub_active = 1'b0;
        scrub_end_time = $realtime;
        note($sformatf("scrub ended after %0d cycles", scrub_ticks - 1));
      end else if (scrub_ticks == scrub_limit) begin
        fail($sformatf("cmd_ready and pdu_tready still low %0d cycles after core reset", scrub_limit));
      end
    endfunction

    // SINKS
    function automatic bit sink_draw(inout int stall, input int ready_pct, input int burst_pct);
      if (ready_pct >= 100 && burst_pct == 0)
        return 1'b1;
      if (stall > 0) begin
        stall--;
        return 1'b0;
      end
      if (burst_pct > 0 && core_rng.chance(burst_pct)) begin
        stall = core_rng.range(1, pol_burst_max);
        return 1'b0;
      end
      return core_rng.chance(ready_pct);
    endfunction

    function automatic void draw_sink_readies();
      core_in.sub_ready = sink_draw(sub_stall, pol_sub_ready, pol_sub_burst);
      core_in.hw_ready = sink_draw(hw_stall, pol_hw_ready, pol_hw_burst);
      core_in.cpl_ready = sink_draw(cpl_stall, pol_cpl_ready, pol_cpl_burst);
    endfunction

    // SUB-COMMAND CHECKS
    function automatic void sub_monitor();
      if (sub_held) begin
        if (vif.sub_valid !== 1'b1)
          fail("sub_valid fell before sub_ready");
        else if (vif.sub_data !== sub_last)
          fail($sformatf("sub_data changed while waiting: %h then %h", sub_last, vif.sub_data));
      end
      if (vif.sub_valid === 1'b1) begin
        if ($isunknown(vif.sub_data))
          fail($sformatf("sub_data unknown while sub_valid: %h", vif.sub_data));
        if (!sub_held)
          sub_new(vif.sub_data);
        if (core_in.sub_ready) begin
          sub_transfer();
          sub_held = 1'b0;
        end else begin
          sub_held = 1'b1;
          sub_last = vif.sub_data;
        end
      end else begin
        sub_held = 1'b0;
      end
    endfunction

    function automatic int seg_size_of(int queue);
      int shift;
      shift = queue_seg[queue];
      if (shift > 8)
        shift = 8;
      return 512 << shift;
    endfunction

    // enabled for certain, with no configuration write or abort on the way that could disable it
    function automatic bit member_certain(int conn);
      return conn < num_conn && conn_en[conn] && !conn_abort_pend[conn] && !(conn_cfg_pend[conn] && !conn_cfg_pend_en[conn]);
    endfunction

    function automatic bit path_has_enabled(int queue);
      for (int m = 0; m < 4; m++)
        if (queue_path[queue][8*m+7] && member_certain(queue_path[queue][8*m +: 7]))
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic void declare_nopath(Command cmd);
      note($sformatf("model: handle %0d stops issuing at offset %0d (no enabled member)", cmd.handle, cmd.next_offset));
      cmd.unissued = cmd.length - cmd.next_offset;
      cmd.nopath = 1'b1;
      cmd.issue_done = 1'b1;
      void'(issue_q.pop_front());
      try_finish(cmd);
    endfunction

    // Commands ahead of cmd in issue order must have stopped for want of a path.
    function automatic bit catch_up_issue(Command cmd, bit through);
      while (issue_q.size() > 0 && (issue_q[0] != cmd || through)) begin
        Command head;
        head = issue_q[0];
        if (path_has_enabled(head.queue)) begin
          fail($sformatf("handle %0d skipped at offset %0d although queue %0d has an enabled member",
                         head.handle, head.next_offset, head.queue));
          return 1'b0;
        end
        declare_nopath(head);
        if (head == cmd)
          return 1'b1;
      end
      return issue_q.size() > 0;
    endfunction

    function automatic bit room(longint outstanding, longint window, longint length);
      return outstanding == 0 || outstanding + length <= window;
    endfunction

    function automatic bit choice_ok(int index, int queue, int conn, int length);
      bit [31:0] path;
      path = queue_path[queue];
      for (int j = 0; j < 4; j++) begin
        int cj;
        bit ok;
        cj = path[8*j +: 7];
        if (!path[8*j+7] || cj >= num_conn || cj != conn)
          continue;
        if (!(snap[index][cj].en_pos && snap[index][cj].free_pos && room(snap[index][cj].lo, snap[index][cj].whi, length)))
          continue;
        ok = 1'b1;
        for (int k = 0; k < 4; k++) begin
          int ck;
          ck = path[8*k +: 7];
          if (k == j || !path[8*k+7] || ck >= num_conn)
            continue;
          if (!(snap[index][ck].en_def && snap[index][ck].free_def && room(snap[index][ck].hi, snap[index][ck].wlo, length)))
            continue;
          if (!(snap[index][cj].lo < snap[index][ck].hi || (snap[index][cj].lo <= snap[index][ck].hi && j < k)))
            ok = 1'b0;
        end
        if (ok)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function automatic string path_state(int queue, int index);
      string text;
      text = "";
      for (int m = 0; m < 4; m++) begin
        int c;
        c = queue_path[queue][8*m +: 7];
        if (queue_path[queue][8*m+7] && c < num_conn)
          text = {text, $sformatf(" m%0d=c%0d(en %0d/%0d free %0d/%0d out %0d..%0d win %0d)", m, c,
                  snap[index][c].en_def, snap[index][c].en_pos, snap[index][c].free_def, snap[index][c].free_pos,
                  snap[index][c].lo, snap[index][c].hi, snap[index][c].whi)};
      end
      return text;
    endfunction

    function automatic void sub_new(bit [95:0] data);
      int ptag;
      int slot;
      int seglo;
      int conn;
      int queue;
      int offset;
      int seglen;
      int handle;
      int window_start;
      int expected_len;
      bit found;
      Command cmd;
      Segment seg;

      sub_cur = null;
      ptag = data[15:8];
      slot = data[7:5];
      seglo = data[4:0];
      conn = data[22:16];
      queue = data[27:23];
      offset = data[48:28];
      seglen = data[66:49];
      handle = data[76:67];
      if (data[95:77] !== 0)
        fail($sformatf("sub_data bits 95:77 not zero: %h", data));
      if (!live.exists(handle)) begin
        fail($sformatf("sub-command for handle %0d, which is not a live command: %h", handle, data));
        return;
      end
      cmd = live[handle];
      if (cmd.desc || cmd.issue_done) begin
        fail($sformatf("sub-command for handle %0d, which has nothing left to issue", handle));
        return;
      end
      if (!catch_up_issue(cmd, 1'b0))
        return;
      if (issue_q[0] != cmd) begin
        fail($sformatf("sub-command for handle %0d out of command order (expected handle %0d)", handle, issue_q[0].handle));
        return;
      end

      expected_len = cmd.length - cmd.next_offset;
      if (expected_len > cmd.seg_size)
        expected_len = cmd.seg_size;
      if (queue != cmd.queue)
        fail($sformatf("sub-command QUEUE %0d, command has %0d", queue, cmd.queue));
      if (offset != cmd.next_offset)
        fail($sformatf("sub-command OFFSET %0d for handle %0d, expected %0d", offset, handle, cmd.next_offset));
      if (seglen != expected_len)
        fail($sformatf("sub-command SEGLEN %0d for handle %0d at offset %0d, expected %0d (segment size %0d)",
                       seglen, handle, offset, expected_len, cmd.seg_size));
      if (seglo != ((cmd.next_offset / cmd.seg_size) % 32))
        fail($sformatf("sub-command SEGLO %0d, expected %0d", seglo, (cmd.next_offset / cmd.seg_size) % 32));
      bind_tag(cmd, ptag, "sub-command");

      window_start = cyc - SNAP + 1;
      if (last_sub_cycle > window_start)
        window_start = last_sub_cycle;
      if (conn >= num_conn) begin
        fail($sformatf("sub-command CONN %0d at or above NUM_CONN", conn));
        return;
      end
      found = 1'b0;
      for (int s = cyc - 1; s >= window_start && !found; s--)
        if (choice_ok(s % SNAP, queue, conn, seglen))
          found = 1'b1;
      if (!found)
        fail($sformatf("sub-command for handle %0d went to connection %0d, not a valid fewest-outstanding choice; path state:%s",
                       handle, conn, path_state(queue, (cyc - 1) % SNAP)));

      seg = new;
      seg.cmd = cmd;
      seg.conn = conn;
      seg.slot = slot;
      seg.seglo = seglo;
      seg.ptag = ptag;
      seg.offset = offset;
      seg.seglen = seglen;
      seg.appear_cycle = cyc;
      // The issue choice may have been in flight when the connection was aborted: the abort then
      // clears the entry and the bytes count as lost.
      if (!conn_en[conn] && (conn_abort_cycle[conn] >= window_start - 4 || abort_unconfirmed[conn])) begin
        seg.lost = 1'b1;
        cmd.lost += seglen;
        note($sformatf("model: segment of handle %0d on aborted connection %0d counted lost", handle, conn));
      end else begin
        if (entry[conn][slot] != null)
          fail($sformatf("sub-command uses slot %0d of connection %0d, which is still held by handle %0d",
                         slot, conn, entry[conn][slot].cmd.handle));
        seg.valid = 1'b1;
        entry[conn][slot] = seg;
        conn_free[conn]--;
        conn_out[conn] = (conn_out[conn] + seglen) & 24'hFF_FFFF;
      end
      cmd.next_offset += seglen;
      cmd.segments++;
      if (cmd.next_offset >= cmd.length) begin
        cmd.issue_done = 1'b1;
        void'(issue_q.pop_front());
      end
      last_sub_cycle = cyc;
      sub_cur = seg;
      note($sformatf("sub: handle %0d offset %0d len %0d conn %0d slot %0d tag %0d", handle, offset, seglen, conn, slot, ptag));
      try_finish(cmd);
    endfunction

    function automatic void sub_transfer();
      stat_subs++;
      if (sub_cur == null)
        return;
      sub_cur.transferred = 1'b1;
      if (!sub_cur.lost) begin
        sub_cur.ready_cycle = cyc + core_rng.range(pol_delay_min, pol_delay_max);
        sub_cur.hold = target_hold_new || hold_conn[sub_cur.conn];
        tgt_segs.push_back(sub_cur);
      end
      sub_cur = null;
    endfunction

    function automatic void bind_tag(Command cmd, int ptag, string where);
      if (cmd.tag < 0) begin
        if (tag_owner[ptag] >= 0 && tag_owner[ptag] != cmd.handle)
          fail($sformatf("%s gives handle %0d tag %0d, which handle %0d still holds", where, cmd.handle, ptag, tag_owner[ptag]));
        cmd.tag = ptag;
        tag_owner[ptag] = cmd.handle;
      end else if (cmd.tag != ptag) begin
        fail($sformatf("%s gives handle %0d tag %0d, expected %0d", where, cmd.handle, ptag, cmd.tag));
      end
    endfunction

    // ISSUE WATCH
    // The issue may wait only while no member can take the segment.
    function automatic void issue_watch();
      Command cmd;
      int length;
      int index;
      bit eligible;
      if (issue_q.size() == 0 || vif.sub_valid === 1'b1 || core_in_reset) begin
        stall_ticks = 0;
        return;
      end
      cmd = issue_q[0];
      length = cmd.length - cmd.next_offset;
      if (length > cmd.seg_size)
        length = cmd.seg_size;
      index = cyc % SNAP;
      eligible = 1'b0;
      for (int m = 0; m < 4; m++) begin
        int c;
        c = queue_path[cmd.queue][8*m +: 7];
        if (queue_path[cmd.queue][8*m+7] && c < num_conn && snap[index][c].en_def && snap[index][c].free_def &&
            room(snap[index][c].hi, snap[index][c].wlo, length))
          eligible = 1'b1;
      end
      if (!eligible || cyc - cmd.accept_cycle < 8) begin
        stall_ticks = 0;
        return;
      end
      stall_ticks++;
      if (stall_ticks == 200)
        fail($sformatf("issue idle for 200 cycles while handle %0d (offset %0d) has an eligible member:%s",
                       cmd.handle, cmd.next_offset, path_state(cmd.queue, index)));
    endfunction

    function automatic void snapshot();
      int index;
      index = cyc % SNAP;
      for (int c = 0; c < num_conn; c++) begin
        bit pend;
        pend = conn_cfg_pend[c];
        snap[index][c].lo = conn_out[c];
        snap[index][c].hi = conn_out[c] + pend_debit[c];
        snap[index][c].free_pos = conn_free[c] > 0;
        snap[index][c].free_def = conn_free[c] - pend_free[c] > 0;
        snap[index][c].en_pos = conn_en[c] || (pend && conn_cfg_pend_en[c]) || abort_unconfirmed[c];
        snap[index][c].en_def = conn_en[c] && !conn_abort_pend[c] && (!pend || conn_cfg_pend_en[c]);
        snap[index][c].wlo = conn_win[c];
        snap[index][c].whi = conn_win[c];
        if (pend && conn_cfg_pend_win[c] < conn_win[c])
          snap[index][c].wlo = conn_cfg_pend_win[c];
        if (pend && conn_cfg_pend_win[c] > conn_win[c])
          snap[index][c].whi = conn_cfg_pend_win[c];
      end
    endfunction

    // HOST WRITE CHECKS
    function automatic bit line_matches(ExpLine line);
      if (vif.hw_addr !== line.addr || vif.hw_strb !== line.strb)
        return 1'b0;
      for (int lane = 0; lane < 32; lane++)
        if (line.strb[lane] && vif.hw_data[8*lane +: 8] !== line.data[8*lane +: 8])
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic void hw_monitor();
      if (hw_held) begin
        if (vif.hw_valid !== 1'b1)
          fail("hw_valid fell before hw_ready");
        else if (vif.hw_addr !== hw_last_addr || vif.hw_strb !== hw_last_strb || vif.hw_data !== hw_last_data)
          fail($sformatf("host write changed while waiting: addr %h strb %h", vif.hw_addr, vif.hw_strb));
      end
      if (vif.hw_valid === 1'b1) begin
        if ($isunknown({vif.hw_addr, vif.hw_strb}))
          fail($sformatf("hw_addr or hw_strb unknown while hw_valid: %h %h", vif.hw_addr, vif.hw_strb));
        if (!hw_held)
          hw_new();
        if (core_in.hw_ready) begin
          hw_transfer();
          hw_held = 1'b0;
        end else begin
          hw_held = 1'b1;
          hw_last_addr = vif.hw_addr;
          hw_last_strb = vif.hw_strb;
          hw_last_data = vif.hw_data;
        end
      end else begin
        hw_held = 1'b0;
      end
    endfunction

    function automatic void hw_new();
      ExpLine line;
      hw_cur = null;
      if (vif.hw_addr[4:0] !== 5'b0)
        fail($sformatf("hw_addr %h not line aligned", vif.hw_addr));
      while (exp_q.size() > 0 && ((exp_q[0].pdu.maybe && !exp_q[0].pdu.resolved) ||
                                  (exp_q[0].pdu.framing_late() && !line_matches(exp_q[0])))) begin
        if (exp_q[0].pdu.framing_late())
          skip_lines(exp_q[0].pdu);
        else if (line_matches(exp_q[0]))
          resolve_placed(exp_q[0].pdu);
        else
          resolve_dropped(exp_q[0].pdu);
      end
      if (exp_q.size() == 0) begin
        fail($sformatf("host write addr %h strb %h with none expected", vif.hw_addr, vif.hw_strb));
        return;
      end
      line = exp_q[0];
      hw_cur = line;
      if (!line_matches(line)) begin
        string lanes;
        lanes = "";
        for (int lane = 0; lane < 32; lane++)
          if (line.strb[lane] && vif.hw_data[8*lane +: 8] !== line.data[8*lane +: 8] && lanes.len() < 60)
            lanes = {lanes, $sformatf(" %0d:%h/%h", lane, vif.hw_data[8*lane +: 8], line.data[8*lane +: 8])};
        fail($sformatf("host write addr %h strb %h, expected addr %h strb %h (handle %0d, PDU DATAO %0d DATAL %0d conn %0d); bad lanes (got/expected):%s",
                       vif.hw_addr, vif.hw_strb, line.addr, line.strb, line.cmd.handle, line.pdu.datao, line.pdu.datal,
                       line.pdu.tuser, lanes));
      end
    endfunction

    function automatic void confirm(Pdu p);
      if (p.confirmed)
        return;
      p.confirmed = 1'b1;
      if (p.placed && p.epoch == conn_epoch[p.tuser]) begin
        pend_debit[p.tuser] -= p.datal;
        if (p.frees_slot)
          pend_free[p.tuser]--;
      end
      for (int c = 0; c < num_conn; c++)
        if (abort_unconfirmed[c] && abort_arrival[c] < p.arrival)
          abort_unconfirmed[c] = 1'b0;
    endfunction

    function automatic void hw_transfer();
      stat_writes++;
      if (verbose > 2)
        note($sformatf("host write %h strb %h, %0d lines expected", vif.hw_addr, vif.hw_strb, exp_q.size()));
      if (hw_cur == null)
        return;
      void'(exp_q.pop_front());
      // a few cycles of margin, since the interface does not order a slot release against the
      // PDU's own first host write
      if (hw_cur.pdu.confirm_cycle < 0) begin
        hw_cur.pdu.confirm_cycle = cyc + 8;
        confirm_q.push_back(hw_cur.pdu);
      end
      hw_cur.cmd.pending_lines--;
      hw_cur.cmd.written += $countones(hw_cur.strb);
      try_finish(hw_cur.cmd);
      hw_cur = null;
    endfunction

    // A PDU whose tlast or tkeep disagrees with PLEN may have sent any first part of its lines.
    function automatic void skip_lines(Pdu p);
      for (int k = exp_q.size() - 1; k >= 0; k--)
        if (exp_q[k].pdu == p) begin
          exp_q.delete(k);
          p.cmd.pending_lines--;
        end
      try_finish(p.cmd);
    endfunction

    function automatic int firm_lines();
      int count;
      count = 0;
      foreach (exp_q[i])
        if (!exp_q[i].pdu.framing_late())
          count++;
      return count;
    endfunction

    // AMBIGUOUS PDUS
    // A PDU of a connection whose AHB abort was in flight is placed or dropped. Those placed
    // come first, so the host writes decide the cut.
    function automatic void resolve_placed(Pdu p);
      p.resolved = 1'b1;
      p.maybe = 1'b0;
      p.cmd.pending_maybe--;
      for (int i = 0; i < maybe_list.size(); i++)
        if (maybe_list[i] == p) begin
          maybe_list.delete(i);
          break;
        end
      note($sformatf("model: PDU DATAO %0d of connection %0d was placed before the abort", p.datao, p.tuser));
      try_finish(p.cmd);
    endfunction

    function automatic void resolve_dropped(Pdu first);
      int conn;
      bit started;
      Pdu rest [$];
      conn = first.abort_conn;
      started = 1'b0;
      foreach (maybe_list[i]) begin
        Pdu p;
        p = maybe_list[i];
        if (p == first)
          started = 1'b1;
        if (started && p.abort_conn == conn) begin
          for (int k = exp_q.size() - 1; k >= 0; k--)
            if (exp_q[k].pdu == p)
              exp_q.delete(k);
          p.resolved = 1'b1;
          p.maybe = 1'b0;
          p.placed = 1'b0;
          p.cmd.pending_lines -= p.lines;
          p.cmd.placed -= p.datal;
          p.cmd.lost += p.datal;
          p.cmd.pending_maybe--;
          if (!p.end_seen)
            p.cmd.pending_digest--;
          if (p.end_seen)
            cnt_pdus--;
          cnt_check++;
          if (p.arrival > err_info_arrival) begin
            err_info = {1'b1, 20'b0, 3'(CAUSE_LOOKUP), 1'b0, 7'(p.tuser)};
            err_info_arrival = p.arrival;
          end
          note($sformatf("model: PDU DATAO %0d of connection %0d was dropped by the abort", p.datao, p.tuser));
          try_finish(p.cmd);
        end else begin
          rest.push_back(p);
        end
      end
      maybe_list = rest;
    endfunction

    function automatic void resolve_parent(Command cmd);
      foreach (maybe_list[i])
        if (maybe_list[i].cmd == cmd) begin
          resolve_dropped(maybe_list[i]);
          return;
        end
    endfunction

    // COMPLETION CHECKS
    function automatic bit complete_ready(Command cmd);
      if (cmd.desc)
        return 1'b1;
      return cmd.issue_done && cmd.placed + cmd.lost + cmd.unissued == cmd.length && cmd.pending_digest == 0 &&
             cmd.pending_lines == 0 && cmd.pending_maybe == 0;
    endfunction

    function automatic void try_finish(Command cmd);
      if (!cmd.completed && cmd.finish_cycle < 0 && complete_ready(cmd))
        cmd.finish_cycle = cyc;
    endfunction

    function automatic bit plain(Command cmd);
      return !cmd.desc && !cmd.nopath && cmd.lost == 0 && !cmd.frame_lost;
    endfunction

    function automatic void cpl_monitor();
      if (cpl_held) begin
        if (vif.cpl_valid !== 1'b1)
          fail("cpl_valid fell before cpl_ready");
        else if (vif.cpl_data !== cpl_last)
          fail($sformatf("cpl_data changed while waiting: %h then %h", cpl_last, vif.cpl_data));
      end
      if (vif.cpl_valid === 1'b1) begin
        if ($isunknown(vif.cpl_data))
          fail($sformatf("cpl_data unknown while cpl_valid: %h", vif.cpl_data));
        if (!cpl_held)
          cpl_new(vif.cpl_data);
        if (core_in.cpl_ready) begin
          cpl_transfer();
          cpl_held = 1'b0;
        end else begin
          cpl_held = 1'b1;
          cpl_last = vif.cpl_data;
        end
      end else begin
        cpl_held = 1'b0;
      end
    endfunction

    function automatic void cpl_new(bit [31:0] data);
      int handle;
      int ptag;
      bit [3:0] flags;
      bit [3:0] expected;
      Command cmd;
      cpl_cur = null;
      handle = data[9:0];
      ptag = data[17:10];
      flags = data[21:18];
      if (data[31:22] !== 0)
        fail($sformatf("cpl_data bits 31:22 not zero: %h", data));
      if (!live.exists(handle)) begin
        fail($sformatf("completion %h for handle %0d, which is not a live command", data, handle));
        return;
      end
      cmd = live[handle];
      if (!cmd.desc && !cmd.issue_done) begin
        bit in_issue;
        in_issue = 1'b0;
        foreach (issue_q[i])
          if (issue_q[i] == cmd)
            in_issue = 1'b1;
        if (in_issue)
          void'(catch_up_issue(cmd, 1'b1));
      end
      // An abort requested over AHB may finish before its transfer does. A completion of one of its
      // parents is then the first sign, so the abort is applied here.
      for (int c = 0; c < num_conn; c++)
        if (conn_abort_pend[c])
          for (int s = 0; s < 8; s++)
            if (entry[c][s] != null && entry[c][s].cmd == cmd && conn_en[c])
              abort_conn(c);
      // Lost bytes of an abort that a header error raised, timed from the header's tick. The header's
      // verdict is registered with the entry and range checks at edge 3, the request at edge 4 and the
      // disable at edge 5 at the earliest. After the 6-cycle wait the walk's read is sampled at edge 12,
      // the entry is registered at 13 and its lost bytes at 14. The counter pipeline (read, macro data,
      // add, compare and write back) ends at 18, the completion queue takes the parent at 19 and the
      // port register at 20, which this tick sees one cycle later.
      if (cmd.walk_trigger >= 0) begin
        stat_timed_aborts++;
        if (cyc - cmd.walk_trigger < ABORT_LOST_EDGES + 1)
          fail($sformatf("completion for handle %0d with lost bytes %0d cycles after the header error, at least %0d expected",
                         handle, cyc - cmd.walk_trigger, ABORT_LOST_EDGES + 1));
      end
      resolve_parent(cmd);
      foreach (exp_q[i])
        if (exp_q[i].cmd == cmd && exp_q[i].pdu.framing_late()) begin
          skip_lines(exp_q[i].pdu);
          break;
        end
      if (!complete_ready(cmd)) begin
        fail($sformatf("completion for handle %0d before the read is finished: length %0d placed %0d lost %0d unissued %0d, issued to %0d, %0d digests and %0d host writes outstanding",
                       handle, cmd.length, cmd.placed, cmd.lost, cmd.unissued, cmd.next_offset, cmd.pending_digest, cmd.pending_lines));
      end
      expected = {cmd.desc, cmd.nopath && !cmd.desc, cmd.lost > 0 || cmd.frame_lost, cmd.ddgst};
      if (flags !== expected)
        fail($sformatf("completion for handle %0d has DESC/NOPATH/LOST/DDGST %b, expected %b", handle, flags, expected));
      bind_tag(cmd, ptag, "completion");
      if (plain(cmd) && cmd.finish_cycle >= 0) begin
        foreach (live[other]) begin
          Command older;
          older = live[other];
          if (older != cmd && !older.completed && older.finish_cycle >= 0 && plain(older) &&
              older.finish_cycle + 48 < cmd.finish_cycle) begin
            fail($sformatf("handle %0d completes ahead of handle %0d, which finished %0d cycles earlier",
                           handle, older.handle, cmd.finish_cycle - older.finish_cycle));
            break;
          end
        end
      end
      cpl_cur = cmd;
      note($sformatf("cpl: handle %0d tag %0d flags %b", handle, ptag, flags));
    endfunction

    function automatic void cpl_transfer();
      Command cmd;
      stat_completions++;
      if (cpl_cur == null)
        return;
      cmd = cpl_cur;
      cmd.completed = 1'b1;
      live.delete(cmd.handle);
      live_count--;
      handle_busy[cmd.handle] = 1'b0;
      if (cmd.tag >= 0 && tag_owner[cmd.tag] == cmd.handle)
        tag_owner[cmd.tag] = -1;
      cpl_cur = null;
    endfunction

    // COMMAND SOURCE
    // Wide values come through these helpers because the simulator may evaluate both arms of an
    // if and else that assign one wide variable.
    function automatic bit [127:0] head_descriptor();
      if (cmd_src_q.size() == 0)
        return '0;
      return cmd_src_q[0].descriptor();
    endfunction

    function automatic bit [255:0] beat_word();
      if (cur_pdu == null || cur_beat >= cur_pdu.beat_data.size())
        return '0;
      return cur_pdu.beat_data[cur_beat];
    endfunction

    function automatic void cmd_source();
      bit [255:0] noise;
      if (cmd_fire_last) begin
        void'(cmd_src_q.pop_front());
        cmd_fire_last = 1'b0;
        cmd_gap = 0;
        if (pol_cmd_gap > 0 && core_rng.chance(pol_cmd_gap))
          cmd_gap = core_rng.range(1, 8);
      end
      // Noise is drawn every cycle, so that the random sequence does not depend on how the
      // simulator evaluates the branches below.
      noise = core_rng.wide();
      if (core_in.cmd_valid !== 1'b1 && cmd_gap > 0) begin
        cmd_gap--;
        core_in.cmd_valid = 1'b0;
      end else begin
        core_in.cmd_valid = (cmd_src_q.size() > 0);
      end
      if (core_in.cmd_valid)
        core_in.cmd_data = head_descriptor();
      else
        core_in.cmd_data = noise[127:0];
      cmd_fire_last = core_in.cmd_valid && vif.cmd_ready === 1'b1;
      if (cmd_fire_last)
        cmd_accepted(cmd_src_q[0]);
    endfunction

    function automatic void cmd_accepted(Command cmd);
      if (live_count >= TAGS)
        fail("command accepted while all 256 parent tags are in use");
      stat_commands++;
      cmd.accepted = 1'b1;
      cmd.accept_cycle = cyc;
      live[cmd.handle] = cmd;
      live_count++;
      cmd.seg_size = seg_size_of(cmd.queue);
      cmd.desc = (cmd.length == 0 || cmd.length > MAX_LENGTH);
      if (cmd.desc)
        try_finish(cmd);
      else
        issue_q.push_back(cmd);
      note($sformatf("cmd: handle %0d queue %0d length %0d haddr %h", cmd.handle, cmd.queue, cmd.length, cmd.haddr));
    endfunction

    // PDU SOURCE
    function automatic int pick_datal(Segment seg);
      int remaining;
      int datal;
      remaining = seg.seglen - seg.sent;
      if (pol_tiny > 0 && core_rng.chance(pol_tiny))
        datal = core_rng.range(1, 32);
      else
        datal = core_rng.range(pol_pdu_min, pol_pdu_max);
      if (datal > remaining)
        datal = remaining;
      return datal;
    endfunction

    function automatic Pdu make_pdu(Segment seg, int datao, int datal);
      Pdu p;
      p = new;
      p.seg = seg;
      p.tuser = seg.conn;
      p.cccid = seg.cid();
      p.datao = datao;
      p.datal = datal;
      p.serial = seg.cmd.serial;
      p.data_base = seg.offset;
      p.flags_extra = 8'(core_rng.next());
      return p;
    endfunction

    function automatic Pdu next_pdu();
      Pdu p;
      Segment seg;
      int candidates [$];
      int datal;
      if (pdu_q.size() > 0)
        return pdu_q.pop_front();
      if (!target_auto)
        return null;
      foreach (tgt_segs[i])
        if (!tgt_segs[i].hold && tgt_segs[i].ready_cycle <= cyc && tgt_segs[i].sent < tgt_segs[i].seglen)
          candidates.push_back(i);
      if (candidates.size() == 0)
        return null;
      seg = null;
      if (pol_stick > 0 && last_target_seg != null && core_rng.chance(pol_stick)) begin
        foreach (candidates[i])
          if (tgt_segs[candidates[i]] == last_target_seg)
            seg = last_target_seg;
        if (seg == null)
          foreach (candidates[i])
            if (tgt_segs[candidates[i]].conn == last_target_seg.conn)
              seg = tgt_segs[candidates[i]];
      end
      if (seg == null)
        seg = tgt_segs[candidates[core_rng.range(0, candidates.size() - 1)]];
      datal = pick_datal(seg);
      p = make_pdu(seg, seg.sent, datal);
      seg.sent += datal;
      if (seg.sent >= seg.seglen)
        foreach (tgt_segs[i])
          if (tgt_segs[i] == seg) begin
            tgt_segs.delete(i);
            break;
          end
      p.ddgst_bad = (pol_ddgst_bad > 0) && core_rng.chance(pol_ddgst_bad);
      p.gap = 0;
      if (pol_gap_pdu > 0 && core_rng.chance(pol_gap_pdu))
        p.gap = core_rng.range(1, 6);
      p.build(core_rng);
      last_target_seg = seg;
      return p;
    endfunction

    function automatic void pdu_source();
      bit [255:0] noise;
      bit [31:0] extra;
      if (pdu_fire_last) begin
        cur_beat++;
        beat_presented = 1'b0;
        if (cur_beat >= cur_pdu.beat_data.size())
          cur_pdu = null;
      end
      if (!beat_presented) begin
        if (cur_pdu == null) begin
          cur_pdu = next_pdu();
          cur_beat = 0;
        end
        if (cur_pdu != null) begin
          if (cur_beat == 0 && cur_pdu.gap > 0)
            cur_pdu.gap--;
          else if (cur_beat > 0 && cur_beat == cur_pdu.beat_data.size() - 1 && cur_pdu.hold_last > 0)
            cur_pdu.hold_last--;
          else if (cur_beat > 0 && pol_gap_beat > 0 && core_rng.chance(pol_gap_beat))
            ;
          else
            beat_presented = 1'b1;
        end
      end
      noise = core_rng.wide();
      extra = core_rng.next();
      if (beat_presented) begin
        core_in.pdu_tvalid = 1'b1;
        core_in.pdu_tdata = beat_word();
        core_in.pdu_tkeep = cur_pdu.beat_keep[cur_beat];
        core_in.pdu_tlast = cur_pdu.beat_last[cur_beat];
        if (cur_beat == 0)
          core_in.pdu_tuser = 7'(cur_pdu.tuser);
        else
          core_in.pdu_tuser = extra[6:0];
      end else begin
        core_in.pdu_tvalid = 1'b0;
        core_in.pdu_tdata = noise;
        core_in.pdu_tkeep = noise[31:0];
        core_in.pdu_tlast = extra[7];
        core_in.pdu_tuser = extra[6:0];
      end
      pdu_fire_last = beat_presented && vif.pdu_tready === 1'b1;
      if (pdu_fire_last) begin
        stat_beats++;
        if (cur_beat == 0)
          pdu_header(cur_pdu);
        if (cur_beat == cur_pdu.beat_data.size() - 1)
          pdu_end(cur_pdu);
      end
    endfunction

    // INGRESS MODEL
    // Every header is judged in arrival order against the state left by the headers before it.
    function automatic void drop(Pdu p, int cause);
      p.placed = 1'b0;
      err_info = {1'b1, 20'b0, 3'(cause), 1'b0, 7'(p.tuser)};
      err_info_arrival = p.arrival;
      note($sformatf("model: PDU on tuser %0d DATAO %0d DATAL %0d dropped, cause %0d", p.tuser, p.datao, p.datal, cause));
    endfunction

    function automatic void debit(int conn, int amount);
      if (amount > conn_out[conn]) begin
        if (!fatal)
          note($sformatf("model: window underflow on connection %0d (%0d outstanding, debit %0d)", conn, conn_out[conn], amount));
        fatal = 1'b1;
      end
      conn_out[conn] = (conn_out[conn] - amount) & 24'hFF_FFFF;
    endfunction

    function automatic void abort_conn(int conn);
      note($sformatf("model: abort connection %0d", conn));
      conn_en[conn] = 1'b0;
      conn_abort_cycle[conn] = cyc;
      conn_abort_pend[conn] = 1'b0;
      cnt_aborts++;
      for (int s = 0; s < 8; s++) begin
        Segment seg;
        seg = entry[conn][s];
        if (seg != null) begin
          seg.cmd.lost += seg.seglen - seg.received;
          if (abort_trigger > seg.cmd.walk_trigger)
            seg.cmd.walk_trigger = abort_trigger;
          seg.valid = 1'b0;
          seg.lost = 1'b1;
          entry[conn][s] = null;
          try_finish(seg.cmd);
        end
      end
      conn_out[conn] = 0;
      conn_free[conn] = 8;
      pend_debit[conn] = 0;
      pend_free[conn] = 0;
      conn_epoch[conn]++;
      for (int i = tgt_segs.size() - 1; i >= 0; i--)
        if (tgt_segs[i].conn == conn)
          tgt_segs.delete(i);
    endfunction

    // An abort that a PDU starts takes effect when the block processes that PDU's header, which
    // may be well after the bench saw it accepted.
    function automatic void abort_inband(int conn, Pdu p, bit header = 1'b1);
      // Time the walk only from a header error. A waiting software abort may walk first.
      if (header && !conn_abort_pend[conn])
        abort_trigger = cyc;
      abort_conn(conn);
      abort_trigger = -1;
      abort_unconfirmed[conn] = 1'b1;
      abort_arrival[conn] = p.arrival;
    endfunction

    function automatic void pdu_header(Pdu p);
      int conn;
      int slot;
      int ptag;
      int seglo;
      Segment seg;
      stat_pdus++;
      p.arrival = stat_pdus;
      conn = p.tuser;
      if (verbose > 1)
        note($sformatf("header: tuser %0d CID %h DATAO %0d DATAL %0d fault %s", p.tuser, p.cccid, p.datao, p.datal, p.fault.name()));
      slot = p.cccid[7:5];
      ptag = p.cccid[15:8];
      seglo = p.cccid[4:0];
      if (conn >= num_conn) begin
        drop(p, CAUSE_CONN);
        cnt_frame++;
        return;
      end
      // transport errors abort whatever the enable, a lookup failure only an enabled connection
      if (p.framing_early()) begin
        drop(p, CAUSE_FRAME);
        cnt_frame++;
        abort_inband(conn, p);
        return;
      end
      if (p.fault == FAULT_HDGST) begin
        drop(p, CAUSE_HDGST);
        cnt_hdgst++;
        abort_inband(conn, p);
        return;
      end
      seg = entry[conn][slot];
      if (seg == null || seg.ptag != ptag || seg.seglo != seglo) begin
        drop(p, CAUSE_LOOKUP);
        cnt_check++;
        if (conn_en[conn])
          abort_inband(conn, p);
        return;
      end
      if (p.datao != seg.received || longint'(p.datao) + p.datal > seg.seglen) begin
        drop(p, CAUSE_RANGE);
        cnt_check++;
        debit(conn, p.datal);
        abort_inband(conn, p);
        return;
      end
      place(p, seg);
    endfunction

    function automatic void place(Pdu p, Segment seg);
      Command cmd;
      bit [63:0] start;
      bit [63:0] last;
      int conn;
      cmd = seg.cmd;
      conn = seg.conn;
      p.placed = 1'b1;
      p.cmd = cmd;
      debit(conn, p.datal);
      pend_debit[conn] += p.datal;
      p.epoch = conn_epoch[conn];
      seg.received += p.datal;
      cmd.placed += p.datal;
      cmd.pending_digest++;
      start = cmd.haddr + seg.offset + p.datao;
      last = start + p.datal - 1;
      p.lines = 0;
      for (bit [63:0] line = start >> 5; line <= (last >> 5); line++) begin
        ExpLine e;
        e = new;
        e.addr = line << 5;
        e.strb = '0;
        e.data = '0;
        for (int lane = 0; lane < 32; lane++) begin
          bit [63:0] address;
          address = e.addr + lane;
          if (address >= start && address <= last) begin
            e.strb[lane] = 1'b1;
            e.data[8*lane +: 8] = data_byte(cmd.serial, seg.offset + p.datao + int'(address - start));
          end
        end
        e.pdu = p;
        e.cmd = cmd;
        exp_q.push_back(e);
        p.lines++;
      end
      cmd.pending_lines += p.lines;
      if (conn_abort_pend[conn]) begin
        p.maybe = 1'b1;
        p.abort_conn = conn;
        cmd.pending_maybe++;
        maybe_list.push_back(p);
      end
      if (seg.received == seg.seglen) begin
        entry[conn][seg.slot] = null;
        seg.valid = 1'b0;
        conn_free[conn]++;
        pend_free[conn]++;
        p.frees_slot = 1'b1;
      end
    endfunction

    function automatic void pdu_end(Pdu p);
      p.end_seen = 1'b1;
      if (!p.placed)
        return;
      // Host writes start before the PDU's last beat, so with every sink ready a long PDU has sent
      // its first line by now.
      if (measure_on && p.datal >= 1024 && p.confirm_cycle < 0 && !p.maybe)
        fail($sformatf("no host write of a %0d-byte PDU before its last beat", p.datal));
      p.cmd.pending_digest--;
      if (p.framing_late()) begin
        // its DATAL still counts toward the parent, which completes with LOST
        p.cmd.frame_lost = 1'b1;
        cnt_frame++;
        err_info = {1'b1, 20'b0, 3'(CAUSE_FRAME), 1'b0, 7'(p.tuser)};
        err_info_arrival = p.arrival;
        abort_inband(p.tuser, p, 1'b0);
      end else begin
        cnt_pdus++;
        if (p.ddgst_bad) begin
          cnt_ddgst++;
          p.cmd.ddgst = 1'b1;
        end
      end
      try_finish(p.cmd);
    endfunction

    // MEASUREMENT
    function automatic void measure_tick();
      if (measure_on) begin
        measure_cycles++;
        if (!beat_presented)
          measure_dry++;
        if (pdu_fire_last)
          measure_beats++;
      end
      if (full_rate_on && beat_presented && vif.pdu_tready !== 1'b1) begin
        full_rate_misses++;
        if (full_rate_misses <= 3)
          fail("pdu_tready low with a beat offered and every sink ready");
      end
    endfunction
