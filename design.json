{
  "top": "rds",
  "files": [
    "rtl/rds.sv",
    "rtl/rds_aligner.sv",
    "rtl/rds_clock_gate.sv",
    "rtl/rds_cmd_intake.sv",
    "rtl/rds_conn_abort.sv",
    "rtl/rds_conn_state.sv",
    "rtl/rds_crc32c_data.sv",
    "rtl/rds_crc32c_header.sv",
    "rtl/rds_drain.sv",
    "rtl/rds_issue.sv",
    "rtl/rds_lookup.sv",
    "rtl/rds_parent_table.sv",
    "rtl/rds_pdu_ingress.sv",
    "rtl/rds_regs.sv",
    "rtl/rds_regs_ahb.sv",
    "rtl/rds_regs_core.sv",
    "rtl/rds_reset_sync.sv",
    "rtl/rds_sram_rf_128x64.sv",
    "rtl/rds_sram_sp_256x64.sv",
    "rtl/rds_staging.sv",
    "rtl/rds_subcmd_table.sv",
    "rtl/rds_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rds_tb",
    "files": [
      "sim/cells/ICGx2_ASAP7_75t_SL.sv",
      "tb/rds_tb_if.sv",
      "tb/rds_tb_pkg.sv",
      "tb/rds_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=b2b +seed=2",
      "+test=resets +seed=3",
      "+test=errors +seed=4",
      "+test=backpressure +seed=5",
      "+test=directed +seed=6",
      "+test=resets +seed=7 +ahb_period_ns=1.987",
      "+test=errors +seed=8",
      "+test=backpressure +seed=9",
      "+test=directed +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rds_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rds.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
