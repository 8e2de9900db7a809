`timescale 1ns/1ps

module rds_tb;
  import rds_tb_pkg::*;

  rds_tb_if bus ();

  rds dut (
    .core_clk      (bus.core_clk),
    .core_rst_n    (bus.core_rst_n),
    .ahb_hclk      (bus.ahb_hclk),
    .ahb_hresetn   (bus.ahb_hresetn),
    .cmd_valid     (bus.cmd_valid),
    .cmd_ready     (bus.cmd_ready),
    .cmd_data      (bus.cmd_data),
    .sub_valid     (bus.sub_valid),
    .sub_ready     (bus.sub_ready),
    .sub_data      (bus.sub_data),
    .pdu_tvalid    (bus.pdu_tvalid),
    .pdu_tready    (bus.pdu_tready),
    .pdu_tdata     (bus.pdu_tdata),
    .pdu_tkeep     (bus.pdu_tkeep),
    .pdu_tlast     (bus.pdu_tlast),
    .pdu_tuser     (bus.pdu_tuser),
    .hw_valid      (bus.hw_valid),
    .hw_ready      (bus.hw_ready),
    .hw_addr       (bus.hw_addr),
    .hw_data       (bus.hw_data),
    .hw_strb       (bus.hw_strb),
    .cpl_valid     (bus.cpl_valid),
    .cpl_ready     (bus.cpl_ready),
    .cpl_data      (bus.cpl_data),
    .ahb_hsel      (bus.ahb_hsel),
    .ahb_haddr     (bus.ahb_haddr),
    .ahb_htrans    (bus.ahb_htrans),
    .ahb_hwrite    (bus.ahb_hwrite),
    .ahb_hsize     (bus.ahb_hsize),
    .ahb_hwdata    (bus.ahb_hwdata),
    .ahb_hready    (bus.ahb_hready),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hrdata    (bus.ahb_hrdata),
    .ahb_hresp     (bus.ahb_hresp),
    .ahb_irq       (bus.ahb_irq),
    .scan_en       (bus.scan_en),
    .test_mode     (bus.test_mode),
    .scan_in       (bus.scan_in),
    .scan_out      (bus.scan_out)
  );

  Bench bench;

  // Each clock samples and drives the ports a quarter period after its rising edge.
  initial begin : run
    real core_half;
    real core_quarter;
    real ahb_half;
    real ahb_quarter;
    bench = new(bus);
    bench.setup();
    core_half = $floor(bench.core_period_ns * 500.0 + 0.5) / 1000.0;
    core_quarter = $floor(bench.core_period_ns * 250.0 + 0.5) / 1000.0;
    ahb_half = $floor(bench.ahb_period_ns * 500.0 + 0.5) / 1000.0;
    ahb_quarter = $floor(bench.ahb_period_ns * 250.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(core_half) bus.core_clk = 1'b1;
        #(core_quarter);
        bench.core_tick();
        ->bench.core_ticked;
        #(core_half - core_quarter) bus.core_clk = 1'b0;
      end
      begin
        #(bench.ahb_phase_ns);
        forever begin
          #(ahb_half) bus.ahb_hclk = 1'b1;
          #(ahb_quarter);
          bench.ahb_tick();
          ->bench.ahb_ticked;
          #(ahb_half - ahb_quarter) bus.ahb_hclk = 1'b0;
        end
      end
      begin
        #(bench.watchdog_ns);
        bench.fail($sformatf("watchdog: test %s still running after %0.0f ns", bench.test_name, bench.watchdog_ns));
        bench.finish_run();
      end
    join_none
    bench.run();
  end

endmodule
