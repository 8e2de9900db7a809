  class Bench;
    virtual rds_tb_if vif;
    CoreInputs core_in;
    AhbInputs ahb_in;
    logic core_rst_n = 1'b1;
    logic ahb_hresetn = 1'b1;
    logic test_mode = 1'b0;

    // RUN CONTROL
    string test_name = "workload";
    int seed = 1;
    real core_period_ns = 0.64;
    real ahb_period_ns = 2.0;
    real ahb_phase_ns = 0.0;
    real watchdog_ns = 60000.0;
    int verbose = 0;
    int errors = 0;

    Random core_rng;
    Random ahb_rng;
    Random test_rng;

    event core_ticked;
    event ahb_ticked;
    event resets_changed;

    function new(virtual rds_tb_if bus);
      vif = bus;
      core_in = new;
      ahb_in = new;
    endfunction

    // The module applies the reset levels as soon as this event fires.
    function void drive_resets(logic core_level, logic ahb_level);
      core_rst_n = core_level;
      ahb_hresetn = ahb_level;
      ->resets_changed;
    endfunction

    function void drive_test_mode(logic level);
      test_mode = level;
      ->resets_changed;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20)
        $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cyc, message);
      if (errors == 40) begin
        $display("BENCH FAIL too many errors, stopping");
        $error("bench failed");
        $finish;
      end
    endfunction

    function void note(string message);
      if (verbose > 0)
        $display("%0.3f ns cycle %0d: %s", $realtime, cyc, message);
    endfunction

    function void setup();
      int phase_ps;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", core_period_ns));
      void'($value$plusargs("ahb_period_ns=%f", ahb_period_ns));
      void'($value$plusargs("verbose=%d", verbose));
      crc_init();
      core_rng = new(64'(seed) * 3 + 1);
      ahb_rng = new(64'(seed) * 5 + 2);
      test_rng = new(64'(seed) * 7 + 3);
      if (!crc_check())
        fail("CRC32C reference value wrong");

      // The AHB clock starts at a phase that never lines up with a core edge or sample point.
      phase_ps = test_rng.range(1, 1999);
      while ((phase_ps % 20) == 0)
        phase_ps = test_rng.range(1, 1999);
      ahb_phase_ns = phase_ps / 1000.0;
      watchdog_ns = test_watchdog_ns(test_name);
      $display("rds_tb: test %s seed %0d core period %0.3f ns AHB period %0.3f ns phase %0.3f ns",
               test_name, seed, core_period_ns, ahb_period_ns, ahb_phase_ns);
      model_init();
      ahb_init();
    endfunction

    task run();
      power_on_reset();
      run_test(test_name);
      finish_run();
    endtask

    function void finish_run();
      if (errors == 0) begin
        $display("rds_tb: %0d core cycles, %0d commands, %0d sub-commands, %0d PDUs, %0d beats, %0d host writes, %0d completions, %0d AHB transfers",
                 cyc, stat_commands, stat_subs, stat_pdus, stat_beats, stat_writes, stat_completions, stat_ahb);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
        $error("bench failed");
      end
      $finish;
    endfunction

    function bit crc_check();
      bit [31:0] crc;
      string text;
      text = "123456789";
      crc = 32'hFFFF_FFFF;
      for (int index = 0; index < text.len(); index++)
        crc = crc_step(crc, text[index]);
      return ~crc == 32'hE306_9283;
    endfunction

`include "rds_tb_core.svh"
`include "rds_tb_ahb.svh"
`include "rds_tb_counters.svh"
`include "rds_tb_abort_send.svh"
`include "rds_tb_ahb_order.svh"
`include "rds_tb_tests.svh"

  endclass
