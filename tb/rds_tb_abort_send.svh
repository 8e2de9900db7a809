    // ABORT BEFORE HAND-OVER
    // Reads of this test whose sub-commands and completion are watched at the ports
    Command order_reads [$];
    int order_cpl_cycle [int];        // by serial: cycle at which the completion was first presented
    bit [31:0] order_cpl_data [int];  // by serial: the completion presented
    bit order_reported [int];
    bit order_watch_on = 1'b0;

    // A completion may not be presented while a sub-command of its parent is presented, because that
    // sub-command must be held until it leaves, and none may be presented after it.
    function automatic void order_tick();
      int handle;
      int tag;
      if (vif.cpl_valid === 1'b1) begin
        handle = vif.cpl_data[9:0];
        tag = vif.cpl_data[17:10];
        foreach (order_reads[i])
          if (order_reads[i].handle == handle && order_reads[i].tag == tag && !order_cpl_cycle.exists(order_reads[i].serial)) begin
            order_cpl_cycle[order_reads[i].serial] = cyc;
            order_cpl_data[order_reads[i].serial] = vif.cpl_data;
          end
      end
      if (vif.sub_valid !== 1'b1)
        return;
      handle = vif.sub_data[76:67];
      tag = vif.sub_data[15:8];

      // a later read with the same handle that has not completed owns the sub-command
      foreach (order_reads[i])
        if (order_reads[i].handle == handle && (order_reads[i].tag == tag || order_reads[i].tag < 0) &&
            !order_cpl_cycle.exists(order_reads[i].serial))
          return;
      foreach (order_reads[i]) begin
        Command read;
        read = order_reads[i];
        if (read.handle == handle && read.tag == tag && order_cpl_cycle.exists(read.serial) && !order_reported.exists(read.serial)) begin
          order_reported[read.serial] = 1'b1;
          fail($sformatf("abort_send: sub-command %h of handle %0d tag %0d presented %0d cycles after its parent's completion %h",
                         vif.sub_data, handle, tag, cyc - order_cpl_cycle[read.serial], order_cpl_data[read.serial]));
        end
      end
    endfunction

    task automatic order_watch();
      int seen;
      seen = cyc;
      while (order_watch_on) begin
        @(core_ticked);
        if (cyc != seen)
          order_tick();
        seen = cyc;
      end
    endtask

    function automatic void order_start();
      order_reads.delete();
      order_cpl_cycle.delete();
      order_cpl_data.delete();
      order_reported.delete();
    endfunction

    task automatic wait_sub_valid(input string where);
      int start;
      start = cyc;
      while (vif.sub_valid !== 1'b1 && cyc - start < 400)
        @(core_ticked);
      if (vif.sub_valid !== 1'b1) begin
        fail($sformatf("%s: no sub-command presented", where));
        finish_run();
      end
    endtask

    // ABORT reads with bit 31 set, and with the written connection unless an error raised the abort
    task automatic expect_abort_running(input int conn, input bit by_header, input string where);
      bit [31:0] data;
      reg_read(REG_ABORT, data);
      if (data[31] !== 1'b1 || (!by_header && data[6:0] != 7'(conn)))
        fail($sformatf("%s: ABORT reads %h with a sub-command of connection %0d still held, expected bit 31 set",
                       where, data, conn));
    endtask

    task automatic wait_abort_clear(input int limit, input string where);
      bit [31:0] data;
      int polls;
      polls = 0;
      do begin
        reg_read(REG_ABORT, data);
        polls++;
      end while (data[31] && polls < limit);
      if (data[31])
        fail($sformatf("%s: ABORT bit 31 still set after %0d reads", where, polls));
    endtask

    // status, lost and unissued bytes of an aborted read whose issued segments never received data
    function automatic void check_aborted(Command read, int issued, string where);
      bit [31:0] expected;
      expected = {10'b0, 1'b0, read.length > issued, 1'b1, 1'b0, 8'(read.tag), 10'(read.handle)};
      if (!read.completed || !order_cpl_data.exists(read.serial)) begin
        fail($sformatf("%s: handle %0d did not complete", where, read.handle));
        return;
      end
      if (order_cpl_data[read.serial] !== expected)
        fail($sformatf("%s: completion %h, expected %h", where, order_cpl_data[read.serial], expected));
      if (read.segments * 512 != issued || read.lost != issued || read.unissued != read.length - issued || read.placed != 0)
        fail($sformatf("%s: %0d segments, %0d bytes lost and %0d not issued, expected %0d issued and lost", where,
                       read.segments, read.lost, read.unissued, issued));
    endfunction

    // An abort of connection c while sub_ready is low and c's first segment waits at the sub-command port.
    // With WINDOW 1024 the second segment has been chosen too and waits behind it. The abort is an ABORT
    // write, or a header digest error on c. The parent may complete only once both have been handed over,
    // and ABORT bit 31 stays set until then.
    task automatic abort_held(input int conn, input int window, input int length, input bit by_header);
      string where;
      string cause;
      Command read;
      Command again;
      int issued;
      int written;
      cause = "ABORT";
      if (by_header)
        cause = "header error";
      where = $sformatf("abort_send %s with WINDOW %0d and %0d bytes", cause, window, length);
      fresh(where);
      order_start();
      issued = window;
      conn_config(conn, window, 1'b1);
      queue_config(5, conn, -1, -1, -1, 0);
      pol_sub_ready = 0;
      read = new_cmd(5, length, test_rng.range(0, 31));
      order_reads.push_back(read);
      wait_accepted(100);
      wait_sub_valid(where);
      wait_core(test_rng.range(8, 24));

      if (by_header) begin
        Pdu p;
        p = new;
        p.tuser = conn;
        p.cccid = 16'(test_rng.next());
        p.datal = 8;
        p.fault = FAULT_HDGST;
        p.build(test_rng);
        pdu_q.push_back(p);
        wait_pdus_sent(100);
      end else begin
        reg_write(REG_ABORT, 32'(conn));
      end
      written = cyc;

      // The model judges a sub-command's issue choice from the last 64 cycles, so after an ABORT write the
      // second segment must leave within about 60 cycles. After a header error the model takes any later
      // segment of the connection as lost until a later PDU is confirmed, so the hold can be long.
      expect_abort_running(conn, by_header, where);
      if (by_header || window == 512) begin
        for (int i = 0; i < 3; i++)
          expect_abort_running(conn, by_header, where);
        wait_core(test_rng.range(0, 60));
      end else if (cyc < written + 45) begin
        wait_core(written + 45 - cyc);
      end
      if (read.completed || order_cpl_cycle.exists(read.serial))
        fail($sformatf("%s: handle %0d completed with sub_ready low", where, read.handle));

      // software enables the connection again once the abort has ended
      pol_sub_ready = 100;
      wait_abort_clear(20, where);
      conn_config(conn, window, 1'b1);
      wait_completed(order_reads, 400, where);
      drain(2000, where);
      check_aborted(read, issued, where);
      check_registers(where);

      // The connection enabled again must take exactly its window, and a read with the same handle
      // then goes through whole.
      window_free(conn, 5, where);
      next_handle = read.handle;
      again = new_cmd(5, test_rng.range(600, 1500), test_rng.range(0, 31));
      order_reads.push_back(again);
      if (again.handle != read.handle)
        fail($sformatf("bench: %s: handle %0d not given again", where, read.handle));
      drain(2000, {where, " again"});
      if (!again.completed || !plain(again) || again.written != again.length)
        fail($sformatf("%s: read with handle %0d again completed %0d with %0d of %0d bytes written", where,
                       again.handle, again.completed, again.written, again.length));
      check_registers({where, " again"});
    endtask

    // Sub-commands of other connections that wait at the port, and the sub-command of c that waits behind
    // one of them. An abort of c whose own sub-commands have all left must end with sub_ready low.
    task automatic abort_other(input int conn, input int other);
      string where;
      Command aborted;
      Command waiting;
      Command mixed;
      Command first [$];
      Segment seg;
      where = "abort_send other connection";
      fresh(where);
      order_start();
      conn_config(conn, 65536, 1'b1);
      conn_config(other, 65536, 1'b1);
      queue_config(5, conn, -1, -1, -1, 0);
      queue_config(6, other, -1, -1, -1, 0);
      queue_config(7, other, conn, -1, -1, 0);

      // a segment of c that has left and whose data wait
      target_hold_new = 1'b1;
      aborted = new_cmd(5, 512, test_rng.range(0, 31));
      order_reads.push_back(aborted);
      wait_accepted(100);
      wait_segment(aborted, 0, seg);
      target_hold_new = 1'b0;

      // two segments of the other connection, one at the port and one chosen behind it
      pol_sub_ready = 0;
      waiting = new_cmd(6, 1024, test_rng.range(0, 31));
      order_reads.push_back(waiting);
      wait_accepted(100);
      wait_sub_valid(where);
      wait_core(test_rng.range(8, 24));
      reg_write(REG_ABORT, 32'(conn));
      wait_abort_clear(20, where);
      first.push_back(aborted);
      wait_completed(first, 400, where);
      if (order_cpl_data.exists(aborted.serial) &&
          order_cpl_data[aborted.serial] !== {10'b0, 4'b0010, 8'(aborted.tag), 10'(aborted.handle)})
        fail($sformatf("%s: completion %h, expected LOST alone", where, order_cpl_data[aborted.serial]));
      if (vif.sub_valid !== 1'b1 || vif.sub_data[22:16] != 7'(other))
        fail($sformatf("%s: the sub-command of connection %0d no longer waits", where, other));
      pol_sub_ready = 100;
      drain(4000, where);
      check_registers(where);

      // The first segment of a group of the other connection and c waits at the port, and the second,
      // chosen for c, waits behind it. The abort ends once both have left.
      conn_config(conn, 65536, 1'b1);
      pol_sub_ready = 0;
      mixed = new_cmd(7, 1024, test_rng.range(0, 31));
      order_reads.push_back(mixed);
      wait_accepted(100);
      wait_sub_valid(where);
      wait_core(test_rng.range(8, 24));
      reg_write(REG_ABORT, 32'(conn));
      wait_core(test_rng.range(0, 30));
      pol_sub_ready = 100;
      wait_abort_clear(20, where);
      drain(4000, where);
      if (mixed.lost != 512 || mixed.placed != 512)
        fail($sformatf("%s: read over both connections placed %0d and lost %0d, expected 512 each", where, mixed.placed, mixed.lost));
      check_registers({where, " behind"});
    endtask

    task automatic test_abort_send();
      int conn;
      int other;
      conn = test_rng.range(0, num_conn - 1);
      other = (conn + test_rng.range(1, num_conn - 1)) % num_conn;
      order_watch_on = 1'b1;
      fork
        order_watch();
      join_none
      abort_held(conn, 512, 2048, 1'b0);
      abort_held(conn, 1024, 1024, 1'b0);
      abort_held(conn, 1024, 2048, 1'b1);
      abort_other(conn, other);
      tag_fill_check();
      order_watch_on = 1'b0;
    endtask
