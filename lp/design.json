{
  "top": "fanbeam",
  "files": [
    "build/lp/src/rtl/fanbeam_pkg.sv",
    "build/lp/src/rtl/sync_2ff.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/prefix_adder.sv",
    "build/lp/src/rtl/sram_channel.sv",
    "build/lp/src/rtl/sram_window.sv",
    "build/lp/src/rtl/sram_bank.sv",
    "build/lp/src/rtl/ahb_slave.sv",
    "build/lp/src/rtl/reg_bridge.sv",
    "build/lp/src/rtl/control_regs.sv",
    "build/lp/src/rtl/serial_divider.sv",
    "build/lp/src/rtl/sequencer.sv",
    "build/lp/src/rtl/log_table.sv",
    "build/lp/src/rtl/linearizer.sv",
    "build/lp/src/rtl/ramp_filter.sv",
    "build/lp/src/rtl/seed_table.sv",
    "build/lp/src/rtl/bp_lane.sv",
    "build/lp/src/rtl/bank_port.sv",
    "build/lp/src/rtl/bank_crossbar.sv",
    "build/lp/src/rtl/edge_fitter.sv",
    "build/lp/src/rtl/fanbeam.sv"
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
      "build/lp/src/tb/fanbeam_tb.sv"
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
    "config": "lp/config.mk",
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
