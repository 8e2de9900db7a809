    // COUNTER ROWS
    // Tags t and t + 128 share a row of the count and expected-bytes RAMs.
    Segment row_segment [TAGS];

    // every tag holds a one-segment read of 100 to 400 bytes whose data wait, or of 8 KiB for long_tag
    task automatic fill_rows(input int long_tag = -1);
      for (int c = 0; c < 32; c++)
        conn_config(c, 24'hFF_FFFF, 1'b1);
      for (int q = 0; q < 8; q++)
        queue_config(24 + q, 4 * q, 4 * q + 1, 4 * q + 2, 4 * q + 3, 8);
      target_auto = 1'b0;
      mark_subs();
      for (int i = 0; i < TAGS; i++)
        void'(new_cmd(24 + i % 8, (i == long_tag) ? 8192 : test_rng.range(100, 400), i));
      wait_accepted(4000);
      wait_subs(TAGS, 4000);
      for (int t = 0; t < TAGS; t++)
        row_segment[t] = null;
      for (int c = 0; c < 32; c++)
        for (int s = 0; s < 8; s++)
          if (entry[c][s] != null)
            row_segment[entry[c][s].ptag] = entry[c][s];
      for (int t = 0; t < TAGS; t++)
        if (row_segment[t] == null)
          fail($sformatf("bench: no segment holds tag %0d after the fill", t));
    endtask

    // the target sends what is left, then every tag must come back
    task automatic finish_rows(input string where);
      wait_pdus_sent(20000);
      target_auto = 1'b1;
      drain(4000, where);
      check_registers(where);
      tag_fill_check();
    endtask

    // Small PDUs of the two parents of a row alternate back to back, three of each, then the rest of
    // each follows, so that their count updates meet in the pipeline.
    task automatic test_counter_rows();
      fresh("counter_rows");
      fill_rows();
      for (int t = 0; t < TAGS / 2; t++) begin
        Segment pair [2];
        pair = '{row_segment[t + 128 * (t % 2)], row_segment[t + 128 * (1 - t % 2)]};
        for (int k = 0; k < 6; k++)
          void'(send_pdu(pair[k % 2], pair[k % 2].sent, test_rng.range(1, 16), FAULT_NONE, 1'b0, 0, 0));
        send_rest(pair[0], 512);
        send_rest(pair[1], 512);
      end
      finish_rows("counter rows");
    endtask

    // With every tag in use and a read waiting, one parent of a row completes and the waiting read
    // takes its tag. Its expected bytes are written while the partner's last PDU, sent a growing gap
    // later, brings the partner's update through the pipeline.
    task automatic test_counter_expect();
      Command waiting;
      Command parents [$];
      Segment seg;
      fresh("counter_expect");
      fill_rows();

      // all but the last byte of each pair, with the partners far apart
      for (int i = 0; i < 48; i++) begin
        Segment held;
        held = row_segment[i % 24 + 128 * (i / 24)];
        void'(send_pdu(held, 0, held.seglen - 1, FAULT_NONE, 1'b0, 0, 0));
      end
      wait_pdus_sent(4000);
      wait_core(40);

      for (int gap = 0; gap < 24; gap++) begin
        Segment first;
        Segment partner;
        first = row_segment[gap + 128 * (gap % 2)];
        partner = row_segment[gap + 128 * (1 - gap % 2)];
        waiting = new_cmd(24 + first.conn / 4, test_rng.range(100, 400), gap);
        wait_core(8);
        if (waiting.accepted)
          fail("counter expect: read accepted with every tag in use");
        void'(send_pdu(first, first.sent, 1, FAULT_NONE, 1'b0, 0, 0));
        void'(send_pdu(partner, partner.sent, 1, FAULT_NONE, 1'b0, gap, 0));
        wait_accepted(200);
        wait_segment(waiting, 0, seg);
        if (seg.ptag != first.ptag)
          fail($sformatf("bench: waiting read took tag %0d, not the freed tag %0d", seg.ptag, first.ptag));
        parents = '{first.cmd, partner.cmd};
        wait_completed(parents, 200, $sformatf("counter expect, %0d idle cycles before the partner", gap));
        // the trials after a lost parent would start with a tag short
        if (!partner.cmd.completed || !first.cmd.completed)
          finish_run();

        // a further read takes the partner's tag, so that every tag is in use again
        void'(new_cmd(24 + partner.conn / 4, test_rng.range(100, 400), gap));
        wait_accepted(200);
      end
      finish_rows("counter expect");
    endtask

    // A new command's parent write waits while the counters read its row. A stream of 16-byte PDUs of the
    // parent that shares the row must not hold it back until the stream ends.
    task automatic test_counter_starve();
      Command late;
      Segment partner;
      int start;
      fresh("counter_starve");
      fill_rows(128);
      partner = row_segment[128];
      send_rest(row_segment[0], 512);
      wait_pdus_sent(1000);
      wait_core(80);
      for (int k = 0; k < 400; k++)
        void'(send_pdu(partner, partner.sent, 16, FAULT_NONE, 1'b0, 0, 0));
      wait_core(60);
      late = new_cmd(24 + row_segment[0].conn / 4, 200, 1);
      start = cyc;
      wait_accepted(100);
      while (!segment_ready(late, 0) && cyc - start < 200)
        @(core_ticked);
      if (!segment_ready(late, 0))
        fail($sformatf("counter starve: no sub-command %0d cycles after the read was offered, %0d PDUs of the partner still queued",
                       cyc - start, pdu_q.size()));
      finish_rows("counter starve");
    endtask
