`timescale 1ns/1ps

module rds_tb;
  import rds_tb_pkg::*;

  // PORTS
  // The ports are this module's own variables, and only its processes write the inputs. The simulator
  // missed the class's writes through a virtual interface in a flat netlist, and looped on ports that sat
  // in the interface when built for coverage. The class therefore sets values that the module applies,
  // and reads copies of the outputs.
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b1;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;

  logic sub_valid;
  logic sub_ready = 1'b0;
  logic [95:0] sub_data;

  logic pdu_tvalid = 1'b0;
  logic pdu_tready;
  logic [255:0] pdu_tdata = '0;
  logic [31:0] pdu_tkeep = '0;
  logic pdu_tlast = 1'b0;
  logic [6:0] pdu_tuser = '0;

  logic hw_valid;
  logic hw_ready = 1'b0;
  logic [63:0] hw_addr;
  logic [255:0] hw_data;
  logic [31:0] hw_strb;

  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [31:0] cpl_data;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hready_driven = 1'b1;
  logic ahb_hready_looped = 1'b0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rds dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .sub_valid     (sub_valid),
    .sub_ready     (sub_ready),
    .sub_data      (sub_data),
    .pdu_tvalid    (pdu_tvalid),
    .pdu_tready    (pdu_tready),
    .pdu_tdata     (pdu_tdata),
    .pdu_tkeep     (pdu_tkeep),
    .pdu_tlast     (pdu_tlast),
    .pdu_tuser     (pdu_tuser),
    .hw_valid      (hw_valid),
    .hw_ready      (hw_ready),
    .hw_addr       (hw_addr),
    .hw_data       (hw_data),
    .hw_strb       (hw_strb),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // A single-slave fabric returns the slave's hreadyout as hready without a register.
  assign ahb_hready = ahb_hready_looped ? ahb_hreadyout : ahb_hready_driven;

  // OBSERVED COPIES
  rds_tb_if bus ();

  assign bus.core_clk = core_clk;
  assign bus.ahb_hclk = ahb_hclk;
  assign bus.cmd_ready = cmd_ready;
  assign bus.sub_valid = sub_valid;
  assign bus.sub_data = sub_data;
  assign bus.pdu_tready = pdu_tready;
  assign bus.hw_valid = hw_valid;
  assign bus.hw_addr = hw_addr;
  assign bus.hw_data = hw_data;
  assign bus.hw_strb = hw_strb;
  assign bus.cpl_valid = cpl_valid;
  assign bus.cpl_data = cpl_data;
  assign bus.ahb_hreadyout = ahb_hreadyout;
  assign bus.ahb_hrdata = ahb_hrdata;
  assign bus.ahb_hresp = ahb_hresp;
  assign bus.ahb_irq = ahb_irq;
  assign bus.scan_out = scan_out;

  Bench bench;

  // INPUT DRIVE
  function automatic void apply_core_inputs();
    cmd_valid = bench.core_in.cmd_valid;
    cmd_data = bench.core_in.cmd_data;
    sub_ready = bench.core_in.sub_ready;
    pdu_tvalid = bench.core_in.pdu_tvalid;
    pdu_tdata = bench.core_in.pdu_tdata;
    pdu_tkeep = bench.core_in.pdu_tkeep;
    pdu_tlast = bench.core_in.pdu_tlast;
    pdu_tuser = bench.core_in.pdu_tuser;
    hw_ready = bench.core_in.hw_ready;
    cpl_ready = bench.core_in.cpl_ready;
    scan_in = bench.core_in.scan_in;
  endfunction

  function automatic void apply_ahb_inputs();
    ahb_hsel = bench.ahb_in.ahb_hsel;
    ahb_haddr = bench.ahb_in.ahb_haddr;
    ahb_htrans = bench.ahb_in.ahb_htrans;
    ahb_hwrite = bench.ahb_in.ahb_hwrite;
    ahb_hsize = bench.ahb_in.ahb_hsize;
    ahb_hwdata = bench.ahb_in.ahb_hwdata;
    ahb_hready_driven = bench.ahb_in.ahb_hready;
    ahb_hready_looped = bench.ahb_in.ready_from_slave;
  endfunction

  // Each clock samples and drives the ports a quarter period after its rising edge. The AHB outputs are also
  // judged just before each rising edge of ahb_hclk, as the fabric samples them.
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
        #(core_half) core_clk = 1'b1;
        #(core_quarter);
        bench.core_tick();
        apply_core_inputs();
        ->bench.core_ticked;
        #(core_half - core_quarter) core_clk = 1'b0;
      end
      begin
        #(bench.ahb_phase_ns);
        forever begin
          #(ahb_half);
          bench.ahb_edge(ahb_hready);
          ahb_hclk = 1'b1;
          #(ahb_quarter);
          bench.ahb_tick();
          apply_ahb_inputs();
          ->bench.ahb_ticked;
          #(ahb_half - ahb_quarter) ahb_hclk = 1'b0;
        end
      end
      forever begin
        @(bench.resets_changed);
        core_rst_n = bench.core_rst_n;
        ahb_hresetn = bench.ahb_hresetn;
        test_mode = bench.test_mode;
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
