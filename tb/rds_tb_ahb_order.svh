    // A read of IRQ_ENABLE whose address phase is taken at the edge that ends a write's data phase must
    // return the written value. The two transfers are queued together with no other master's transfer
    // between them, so the driver presents the read's address phase during the write's data phase.
    task automatic test_irq_read();
      AhbReq write_access;
      AhbReq read_access;
      bit value;
      fresh("irq_read");
      pol_ahb_noise = 0;
      reg_expect(REG_IRQ_ENABLE, {31'b0, irq_enable}, "irq_read: IRQ_ENABLE before the pairs");

      // WRITE AND READ PAIRS
      for (int pair = 0; pair < 4; pair++) begin
        value = ~irq_enable;
        ahb_post(REG_IRQ_ENABLE, 1'b1, {31'(ahb_rng.next()), value}, 3'd2, write_access);
        ahb_post(REG_IRQ_ENABLE, 1'b0, 32'h0, 3'd2, read_access);
        ahb_wait(read_access);
        if (write_access.resp != RESP_OKAY || write_access.wait_cycles != 0)
          fail($sformatf("irq_read: write of %b got response %0d after %0d wait cycles", value, write_access.resp,
                         write_access.wait_cycles));
        if (read_access.start_time != write_access.end_time)
          fail("bench: irq_read's read was not taken at the edge that ended the write");
        if (read_access.resp != RESP_OKAY || read_access.rdata !== {31'b0, value})
          fail($sformatf("irq_read: read behind a write of %b returns %h with response %0d", value,
                         read_access.rdata, read_access.resp));
        reg_expect(REG_IRQ_ENABLE, {31'b0, value}, "irq_read: IRQ_ENABLE a transfer later");
      end

      policy_default();
      check_registers("irq_read");
    endtask
