{
  "top": "dormer",
  "files": [
    "rtl/dormer_pkg.sv",
    "rtl/cdc_events.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/crossing_reset.sv",
    "rtl/descent.sv",
    "rtl/descent_chain.sv",
    "rtl/descent_classify.sv",
    "rtl/descent_fifo.sv",
    "rtl/descent_finish.sv",
    "rtl/descent_line.sv",
    "rtl/descent_prepare.sv",
    "rtl/descent_window.sv",
    "rtl/dormer.sv",
    "rtl/label_banks.sv",
    "rtl/loader.sv",
    "rtl/readout.sv",
    "rtl/regs.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/scan.sv",
    "rtl/sequencer.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_stack.sv",
    "rtl/sram_store.sv",
    "rtl/status_counters.sv",
    "rtl/store.sv",
    "rtl/synchronizer.sv",
    "rtl/walker.sv",
    "rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "dormer_tb",
    "files": [
      "tb/dormer_tb_pkg.sv",
      "tb/dormer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=ahb",
      "+test=directed",
      "+test=plateaus",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_edges +seed=3",
      "+test=idle_wake",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/twe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dormer.sdc"
    ]
  },
  "goal": {
    "figure": "bench_region_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
