{
  "top": "rae_top",
  "files": [
    "rtl/rae_pkg.sv",
    "rtl/rae_clock_gate.sv",
    "rtl/rae_sync2.sv",
    "rtl/rae_reset_sync.sv",
    "rtl/rae_fifo.sv",
    "rtl/rae_sram_256x32.sv",
    "rtl/rae_sram_512x32.sv",
    "rtl/rae_ca_code.sv",
    "rtl/rae_corr_lane.sv",
    "rtl/rae_corr_ctrl.sv",
    "rtl/rae_corr_dump.sv",
    "rtl/rae_corr.sv",
    "rtl/rae_sample_sync.sv",
    "rtl/rae_window_builder.sv",
    "rtl/rae_sched_prefetch.sv",
    "rtl/rae_lane_sched.sv",
    "rtl/rae_prefix_add.sv",
    "rtl/rae_sprt.sv",
    "rtl/rae_result.sv",
    "rtl/rae_regs.sv",
    "rtl/rae_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "fe_clk",
      "period_ns": 61.094,
      "target_ns": 61.094
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rae_top_tb",
    "files": [
      "tb/rae_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_stream.hex",
      "tests/cases/top_workload_ops.hex",
      "tests/cases/top_workload_seeds.hex",
      "tests/cases/top_workload_results.hex",
      "tests/cases/top_idle_ops.hex",
      "tests/cases/top_idle_seeds.hex",
      "tests/cases/top_idle_results.hex",
      "tests/cases/top_regs_ops.hex",
      "tests/cases/top_regs_seeds.hex",
      "tests/cases/top_regs_results.hex",
      "tests/cases/top_switch_ops.hex",
      "tests/cases/top_switch_seeds.hex",
      "tests/cases/top_switch_results.hex",
      "tests/cases/top_resets_ops.hex",
      "tests/cases/top_resets_seeds.hex",
      "tests/cases/top_resets_results.hex",
      "tests/cases/top_phase_ops.hex",
      "tests/cases/top_phase_seeds.hex",
      "tests/cases/top_phase_results.hex",
      "tests/cases/top_sweep_stream.hex",
      "tests/cases/top_sweep_ops.hex",
      "tests/cases/top_sweep_seeds.hex",
      "tests/cases/top_sweep_results.hex",
      "tests/cases/top_drift_ops.hex",
      "tests/cases/top_drift_seeds.hex",
      "tests/cases/top_drift_results.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=regs",
      "+test=switch",
      "+test=resets",
      "+test=phase",
      "+test=sweep +stream=sweep",
      "+test=drift +watchdog_ms=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rae_engine.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "rae_corr"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/rae_top/config.mk",
    "sdc": [
      "constraints/rae_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
