    // AHB DOMAIN STATE
    int ahb_cyc = 0;
    bit ahb_checking = 1'b0;
    bit ahb_in_reset = 1'b0;
    int ahb_reset_ticks = 0;
    int ahb_since_release = 0;
    AhbReq ahb_q [$];
    AhbReq ap_req = null;
    AhbReq dp_req = null;
    bit ap_other = 1'b0;
    bit dp_other = 1'b0;
    bit dp_err1 = 1'b0;
    bit irq_enable = 1'b0;
    bit irq_expected = 1'b0;
    int irq_change_cycle = 0;
    bit irq_reported = 1'b0;
    int pol_ahb_noise = 10;
    int pol_other_ready = 60;
    int ahb_hold_ticks = 0;       // ticks of hready held low by another slave, across a reset's end
    int stat_ahb = 0;
    int stat_ahb_reset_edges = 0;

    function automatic void ahb_init();
      ahb_q.delete();
      ap_req = null;
      dp_req = null;
    endfunction

    function automatic void ahb_drive_idle();
      ahb_in.ahb_hsel = ahb_rng.chance(50);
      ahb_in.ahb_htrans = 2'b00;
      ahb_in.ahb_haddr = 12'(ahb_rng.next());
      ahb_in.ahb_hwrite = ahb_rng.chance(50);
      ahb_in.ahb_hsize = 3'(ahb_rng.next());
    endfunction

    function automatic void ahb_abandon(AhbReq req);
      if (req == null)
        return;
      req.resp = RESP_RESET;
      req.done = 1'b1;
      req.end_time = $realtime;
      if (req.write && req.size == 3'd2 && req.addr == REG_CONN_CONFIG && conn_select < MAXC)
        conn_cfg_pend[conn_select] = 1'b0;
      if (req.write && req.size == 3'd2 && req.addr == REG_ABORT)
        conn_abort_pend[req.wdata[6:0]] = 1'b0;
    endfunction

    // AHB EDGE
    // Runs just before each rising edge of ahb_hclk, with the values that the edge samples. In reset the slave
    // must show ready at every edge, and OKAY from the second edge on, because a registered ERROR response
    // still shows until the first edge clears it.
    function automatic void ahb_edge(logic hready_seen);
      if (!ahb_checking)
        return;
      if (ahb_hresetn !== 1'b1) begin
        stat_ahb_reset_edges++;
        if (vif.ahb_hreadyout !== 1'b1)
          fail($sformatf("ahb_hreadyout %b at an edge in AHB reset", vif.ahb_hreadyout));
        if (ahb_reset_ticks > 1 && vif.ahb_hresp !== 1'b0)
          fail($sformatf("ahb_hresp %b at an edge in AHB reset", vif.ahb_hresp));
      end else if (hready_seen !== ahb_in.ahb_hready) begin
        fail($sformatf("hready %b at the edge, where the bench drove %b", hready_seen, ahb_in.ahb_hready));
      end
    endfunction

    // AHB TICK
    // Runs a quarter period after each rising edge of ahb_hclk, like the core tick.
    function automatic void ahb_tick();
      bit ready_out;
      bit resp_out;
      bit bus_ready;
      bit other_ready;
      bit [31:0] noise;
      ahb_cyc++;
      if (ahb_hresetn !== 1'b1) begin
        if (!ahb_in_reset) begin
          ahb_in_reset = 1'b1;
          ahb_reset_ticks = 0;
          irq_enable = 1'b0;
          ahb_abandon(ap_req);
          ahb_abandon(dp_req);
          ap_req = null;
          dp_req = null;
          ap_other = 1'b0;
          dp_other = 1'b0;
          dp_err1 = 1'b0;
        end
        ahb_reset_ticks++;
        if (ahb_checking && vif.ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout not high during AHB reset");
        ahb_drive_idle();
        ahb_in.ahb_hwdata = RESET_HWDATA;
        ahb_in.ahb_hready = 1'b1;
        if (ahb_hold_ticks > 0) begin
          ahb_in.ahb_hready = 1'b0;
          ahb_hold_ticks--;
        end
        irq_check();
        return;
      end
      if (ahb_in_reset) begin
        ahb_in_reset = 1'b0;
        ahb_since_release = 0;
        dp_other = ahb_hold_ticks > 0;
      end
      ahb_since_release++;

      ready_out = vif.ahb_hreadyout;
      resp_out = vif.ahb_hresp;
      if (ahb_checking && $isunknown({vif.ahb_hreadyout, vif.ahb_hresp, vif.ahb_irq}))
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b irq %b", vif.ahb_hreadyout, vif.ahb_hresp, vif.ahb_irq));

      // write data belongs to the data phase now in progress
      noise = ahb_rng.next();
      if (dp_req != null && dp_req.write)
        ahb_in.ahb_hwdata = dp_req.wdata;
      else
        ahb_in.ahb_hwdata = noise;

      if (dp_req != null) begin
        if (vif.ahb_hresp === 1'b1) begin
          if (vif.ahb_hreadyout === 1'b0) begin
            if (dp_err1)
              fail("ERROR response held longer than one cycle with hreadyout low");
            dp_err1 = 1'b1;
          end else if (!dp_err1) begin
            fail("ERROR response without a first cycle with hreadyout low");
          end
        end else if (dp_err1) begin
          fail("ERROR response dropped after its first cycle");
          dp_err1 = 1'b0;
        end
        if (vif.ahb_hreadyout !== 1'b1)
          dp_req.wait_cycles++;
        if (dp_req.wait_cycles == 400) begin
          fail($sformatf("AHB access to %h never ends", dp_req.addr));
          ready_out = 1'b1;
        end
      end else if (ahb_checking) begin
        if (vif.ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout low with no transfer in its data phase");
        if (vif.ahb_hresp !== 1'b0)
          fail("ahb_hresp high with no transfer in its data phase");
      end

      // bus ready is this slave's during its data phase and another slave's otherwise
      other_ready = ahb_rng.chance(pol_other_ready);
      if (ahb_hold_ticks > 0) begin
        other_ready = 1'b0;
        ahb_hold_ticks--;
      end
      if (dp_req != null)
        bus_ready = ready_out;
      else if (dp_other)
        bus_ready = other_ready;
      else
        bus_ready = 1'b1;

      // address phase. A null test inside a conjunction is kept out of the simulator's way by nesting.
      if (!ap_other && ap_req != null)
        ;
      else if (!ap_other) begin
        if (pol_ahb_noise > 0 && ahb_since_release > 1 && ahb_rng.chance(pol_ahb_noise)) begin
          ap_other = 1'b1;
        end else if (ahb_q.size() > 0) begin
          ap_req = ahb_q.pop_front();
          if (verbose > 2)
            $display("%0.3f ns: AHB pop %h", $realtime, ap_req.addr);
        end
      end
      if (ap_req != null) begin
        ahb_in.ahb_hsel = 1'b1;
        ahb_in.ahb_htrans = 2'b10;
        ahb_in.ahb_haddr = ap_req.addr;
        ahb_in.ahb_hwrite = ap_req.write;
        ahb_in.ahb_hsize = ap_req.size;
      end else if (ap_other) begin
        ahb_in.ahb_hsel = 1'b0;
        ahb_in.ahb_htrans = 2'b10;
        ahb_in.ahb_haddr = 12'(ahb_rng.next());
        ahb_in.ahb_hwrite = ahb_rng.chance(50);
        ahb_in.ahb_hsize = 3'd2;
      end else begin
        ahb_drive_idle();
      end
      ahb_in.ahb_hready = bus_ready;
      if (verbose > 2)
        $display("%0.3f ns: AHB tick ready %b resp %b dp %s other %b ap %s bus_ready %b queue %0d", $realtime, ready_out,
                 resp_out, dp_req == null ? "-" : $sformatf("%h", dp_req.addr), dp_other,
                 ap_req == null ? "-" : $sformatf("%h", ap_req.addr), bus_ready, ahb_q.size());

      if (bus_ready) begin
        if (dp_req != null)
          ahb_complete(dp_req, resp_out, vif.ahb_hrdata);
        dp_req = ap_req;
        dp_other = ap_other;
        dp_err1 = 1'b0;
        ap_req = null;
        ap_other = 1'b0;
        if (dp_req != null)
          ahb_address_taken(dp_req);
      end
      irq_check();
    endfunction

    function automatic void irq_check();
      bit expected;
      expected = fatal && irq_enable;
      if (expected != irq_expected) begin
        irq_expected = expected;
        irq_change_cycle = ahb_cyc;
        irq_reported = 1'b0;
      end
      if (ahb_checking && !irq_reported && vif.ahb_irq !== irq_expected && ahb_cyc - irq_change_cycle > 12) begin
        fail($sformatf("ahb_irq %b, expected %b (FATAL %b, IRQ_ENABLE %b)", vif.ahb_irq, irq_expected, fatal, irq_enable));
        irq_reported = 1'b1;
      end
    endfunction

    function automatic bit core_register(bit [11:0] addr);
      return addr >= 12'h010 && addr < 12'h200;
    endfunction

    function automatic void ahb_address_taken(AhbReq req);
      req.accepted = 1'b1;
      req.start_time = $realtime;
      if (!req.write || req.size != 3'd2 || core_in_reset)
        return;
      if (req.addr == REG_CONN_CONFIG && conn_select < num_conn) begin
        conn_cfg_pend[conn_select] = 1'b1;
        conn_cfg_pend_en[conn_select] = req.wdata[31];
        conn_cfg_pend_win[conn_select] = req.wdata[23:0];
      end
      if (req.addr == REG_ABORT && req.wdata[6:0] < num_conn && conn_en[req.wdata[6:0]])
        conn_abort_pend[req.wdata[6:0]] = 1'b1;
    endfunction

    function automatic void ahb_complete(AhbReq req, bit resp, bit [31:0] rdata);
      stat_ahb++;
      req.resp = resp ? RESP_ERROR : RESP_OKAY;
      req.rdata = rdata;
      req.done = 1'b1;
      req.end_time = $realtime;
      if (verbose > 1)
        $display("%0.3f ns: AHB %0d %h size %0d data %h response %0d after %0d wait cycles", $realtime,
                 req.write, req.addr, req.size, req.write ? req.wdata : rdata, resp, req.wait_cycles);
      if (!resp && !req.write && $isunknown(rdata))
        fail($sformatf("unknown read data from %h", req.addr));
      if (resp) begin
        if (req.write && req.addr == REG_CONN_CONFIG && conn_select < MAXC)
          conn_cfg_pend[conn_select] = 1'b0;
        if (req.write && req.addr == REG_ABORT)
          conn_abort_pend[req.wdata[6:0]] = 1'b0;
        return;
      end
      // A core register write that overlapped a core reset leaves nothing behind.
      if (req.write && req.size == 3'd2 && !(core_register(req.addr) && (core_in_reset || req.start_time <= core_reset_time)))
        apply_write(req.addr, req.wdata);
    endfunction

    // Register writes reach the model when their data phase ends, which is after the core has
    // taken them.
    function automatic void apply_write(bit [11:0] addr, bit [31:0] data);
      if (addr == REG_IRQ_ENABLE) begin
        irq_enable = data[0];
      end else if (addr == REG_ABORT) begin
        int conn;
        conn = data[6:0];
        abort_last_conn = conn;
        if (conn < num_conn) begin
          if (conn_en[conn])
            abort_conn(conn);
          conn_abort_pend[conn] = 1'b0;
        end
      end else if (addr == REG_CONN_SELECT) begin
        conn_select = data[6:0];
      end else if (addr == REG_CONN_CONFIG) begin
        if (conn_select < num_conn) begin
          conn_win[conn_select] = data[23:0];
          conn_en[conn_select] = data[31];
          conn_cfg_pend[conn_select] = 1'b0;
        end
      end else if (addr >= REG_QUEUE_PATH && addr < REG_QUEUE_SEG && addr[1:0] == 2'b00) begin
        queue_path[(addr - REG_QUEUE_PATH) >> 2] = data;
      end else if (addr >= REG_QUEUE_SEG && addr < 12'h200 && addr[1:0] == 2'b00) begin
        queue_seg[(addr - REG_QUEUE_SEG) >> 2] = data[3:0];
      end
    endfunction

    // REGISTER ACCESS
    task automatic ahb_post(input bit [11:0] addr, input bit write, input bit [31:0] wdata, input bit [2:0] size,
                            output AhbReq req);
      req = new;
      req.addr = addr;
      req.write = write;
      req.wdata = wdata;
      req.size = size;
      ahb_q.push_back(req);
    endtask

    task automatic ahb_wait(AhbReq req);
      while (!req.done)
        @(ahb_ticked);
    endtask

    task automatic ahb_access(input bit [11:0] addr, input bit write, input bit [31:0] wdata, input bit [2:0] size,
                              output AhbReq req);
      ahb_post(addr, write, wdata, size, req);
      ahb_wait(req);
    endtask

    task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
      AhbReq req;
      ahb_access(addr, 1'b1, data, 3'd2, req);
      if (req.resp != RESP_OKAY)
        fail($sformatf("AHB write of %h to %h got response %0d", data, addr, req.resp));
    endtask

    task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
      AhbReq req;
      ahb_access(addr, 1'b0, 32'h0, 3'd2, req);
      if (req.resp != RESP_OKAY)
        fail($sformatf("AHB read of %h got response %0d", addr, req.resp));
      data = req.rdata;
    endtask

    task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
    endtask

    task automatic reg_expect_error(input bit [11:0] addr, input bit write, input bit [2:0] size, input string what);
      AhbReq req;
      ahb_access(addr, write, ahb_rng.next(), size, req);
      if (req.resp != RESP_ERROR)
        fail($sformatf("%s: %s of %h with hsize %0d got response %0d, expected ERROR", what, write ? "write" : "read",
                       addr, size, req.resp));
      else if (req.wait_cycles > 2)
        fail($sformatf("%s: ERROR response after %0d wait cycles, not at once", what, req.wait_cycles));
    endtask

    // CONFIGURATION
    task automatic conn_config(input int conn, input int window, input bit enable);
      reg_write(REG_CONN_SELECT, {25'(ahb_rng.next()), 7'(conn)});
      reg_write(REG_CONN_CONFIG, {enable, 7'b0, window[23:0]});
    endtask

    // members are connection numbers, or -1 for an unused member
    task automatic queue_config(input int queue, input int m0, input int m1, input int m2, input int m3, input int shift);
      bit [31:0] path;
      int members [4];
      members = '{m0, m1, m2, m3};
      path = '0;
      for (int m = 0; m < 4; m++)
        if (members[m] >= 0)
          path[8*m +: 8] = {1'b1, 7'(members[m])};
        else
          path[8*m +: 8] = {1'b0, 7'(ahb_rng.next())};
      foreach (issue_q[i])
        if (issue_q[i].queue == queue)
          fail($sformatf("bench: queue %0d reconfigured with handle %0d still issuing", queue, issue_q[i].handle));
      reg_write(REG_QUEUE_PATH + 12'(4 * queue), path);
      reg_write(REG_QUEUE_SEG + 12'(4 * queue), {28'(ahb_rng.next()), 4'(shift)});
    endtask

    task automatic wait_abort_idle(input int limit);
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[2] && polls < limit);
      if (status[2])
        fail("STATUS shows an abort running long after it was requested");
    endtask

    task automatic check_registers(input string where);
      bit [31:0] data;
      bit [31:0] status;
      wait_abort_idle(50);
      reg_expect(REG_HDGST_ERRORS, cnt_hdgst, {where, ": HDGST_ERRORS"});
      reg_expect(REG_DDGST_ERRORS, cnt_ddgst, {where, ": DDGST_ERRORS"});
      reg_expect(REG_FRAME_ERRORS, cnt_frame, {where, ": FRAME_ERRORS"});
      reg_expect(REG_CHECK_ERRORS, cnt_check, {where, ": CHECK_ERRORS"});
      reg_expect(REG_ABORTS, cnt_aborts, {where, ": ABORTS"});
      reg_expect(REG_PDUS, cnt_pdus, {where, ": PDUS"});
      reg_expect(REG_FATAL, {31'b0, fatal}, {where, ": FATAL"});
      reg_expect(REG_UNDERFLOW_INFO, 32'h0, {where, ": UNDERFLOW_INFO"});
      reg_expect(REG_ERR_INFO, err_info, {where, ": ERR_INFO"});
      reg_read(REG_STATUS, status);
      if (status !== {29'b0, 1'b0, fatal, 1'b0})
        fail($sformatf("%s: STATUS reads %h, expected %h", where, status, {29'b0, 1'b0, fatal, 1'b0}));
      reg_expect(REG_IRQ_ENABLE, {31'b0, irq_enable}, {where, ": IRQ_ENABLE"});
      reg_expect(REG_CONN_SELECT, conn_select, {where, ": CONN_SELECT"});
    endtask

    // Sizes other than a word get ERROR and change nothing, and unmapped addresses read zero.
    task automatic register_checks();
      bit [11:0] unmapped [8];
      bit [31:0] value;
      unmapped = '{12'h038, 12'h03C, 12'h048, 12'h0FC, 12'h200, 12'h204, 12'h5A4, 12'hFFC};
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          reg_expect_error(REG_ID, 1'b0, 3'(size), "byte or halfword read");
          reg_expect_error(REG_IRQ_ENABLE, 1'b1, 3'(size), "narrow write to an AHB register");
          reg_expect_error(REG_PDUS, 1'b0, 3'(size), "narrow read of a core register");
          reg_expect_error(REG_QUEUE_SEG + 12'(4 * size), 1'b1, 3'(size), "narrow write to a core register");
        end
      reg_expect(REG_IRQ_ENABLE, {31'b0, irq_enable}, "IRQ_ENABLE after refused writes");
      for (int size = 0; size < 8; size++)
        reg_expect(REG_QUEUE_SEG + 12'(4 * size), {28'b0, queue_seg[size]}, "QUEUE_SEG after refused writes");
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], ahb_rng.next());
        reg_expect(unmapped[i], 32'h0, "unmapped address");
      end
      reg_write(REG_UNDERFLOW_INFO, 32'hFFFF_FFFF);
      reg_expect(REG_UNDERFLOW_INFO, 32'h0, "UNDERFLOW_INFO");
      reg_expect(REG_CONN_CONFIG, 32'h0, "CONN_CONFIG");
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE upper bits");
      reg_write(REG_IRQ_ENABLE, 32'h8000_0003);
      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE bit 0");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      value = ahb_rng.next();
      reg_write(REG_CONN_SELECT, value);
      reg_expect(REG_CONN_SELECT, {25'b0, value[6:0]}, "CONN_SELECT");
      value = ahb_rng.next();
      reg_write(REG_QUEUE_PATH + 12'h07C, value);
      reg_expect(REG_QUEUE_PATH + 12'h07C, value, "QUEUE_PATH[31]");
      reg_write(REG_QUEUE_SEG + 12'h07C, value);
      reg_expect(REG_QUEUE_SEG + 12'h07C, {28'b0, value[3:0]}, "QUEUE_SEG[31]");
      reg_write(REG_QUEUE_PATH + 12'h07C, 32'h0);
      reg_write(REG_QUEUE_SEG + 12'h07C, 32'h0);
      check_registers("register checks");
    endtask

    task automatic check_config_readback(input string where, input bit [31:0] queues);
      for (int q = 0; q < QUEUES; q++) if (queues[q]) begin
        reg_expect(REG_QUEUE_PATH + 12'(4 * q), queue_path[q], $sformatf("%s: QUEUE_PATH[%0d]", where, q));
        reg_expect(REG_QUEUE_SEG + 12'(4 * q), {28'b0, queue_seg[q]}, $sformatf("%s: QUEUE_SEG[%0d]", where, q));
      end
    endtask
