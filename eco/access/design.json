{
  "top": "fanbeam",
  "files": [
    "build/access/src/rtl/fanbeam_pkg.sv",
    "build/access/src/rtl/sync_2ff.sv",
    "build/access/src/rtl/reset_sync.sv",
    "build/access/src/rtl/clock_gate.sv",
    "build/access/src/rtl/sram_channel.sv",
    "build/access/src/rtl/sram_window.sv",
    "build/access/src/rtl/sram_bank.sv",
    "build/access/src/rtl/ahb_slave.sv",
    "build/access/src/rtl/reg_bridge.sv",
    "build/access/src/rtl/control_regs.sv",
    "build/access/src/rtl/serial_divider.sv",
    "build/access/src/rtl/sequencer.sv",
    "build/access/src/rtl/log_table.sv",
    "build/access/src/rtl/linearizer.sv",
    "build/access/src/rtl/ramp_filter.sv",
    "build/access/src/rtl/seed_table.sv",
    "build/access/src/rtl/bp_lane.sv",
    "build/access/src/rtl/bank_port.sv",
    "build/access/src/rtl/bank_crossbar.sv",
    "build/access/src/rtl/edge_fitter.sv",
    "build/access/src/rtl/fanbeam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fanbeam_tb",
    "files": [
      "build/access/src/tb/fanbeam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=commit +seed=3",
      "+test=ahb +seed=4",
      "+test=tags +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=edge +seed=9",
      "+test=slow_acquisition +seed=10",
      "+test=single +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fanbeam_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_view",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
