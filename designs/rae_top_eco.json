{
  "top": "rae_top",
  "files": [
    "build/eco/src/rtl/rae_pkg.sv",
    "build/eco/src/rtl/rae_clock_gate.sv",
    "build/eco/src/rtl/rae_sync2.sv",
    "build/eco/src/rtl/rae_reset_sync.sv",
    "build/eco/src/rtl/rae_fifo.sv",
    "build/eco/src/rtl/rae_sram_256x32.sv",
    "build/eco/src/rtl/rae_sram_512x32.sv",
    "build/eco/src/rtl/rae_ca_code.sv",
    "build/eco/src/rtl/rae_corr_lane.sv",
    "build/eco/src/rtl/rae_corr_ctrl.sv",
    "build/eco/src/rtl/rae_corr_dump.sv",
    "build/eco/src/rtl/rae_corr.sv",
    "build/eco/src/rtl/rae_sample_sync.sv",
    "build/eco/src/rtl/rae_window_builder.sv",
    "build/eco/src/rtl/rae_sched_prefetch.sv",
    "build/eco/src/rtl/rae_lane_sched.sv",
    "build/eco/src/rtl/rae_prefix_add.sv",
    "build/eco/src/rtl/rae_sprt.sv",
    "build/eco/src/rtl/rae_result.sv",
    "build/eco/src/rtl/rae_regs.sv",
    "build/eco/src/rtl/rae_top.sv"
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
      "build/eco/src/tb/rae_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/top_stream.hex",
      "build/eco/src/tests/cases/top_workload_ops.hex",
      "build/eco/src/tests/cases/top_workload_seeds.hex",
      "build/eco/src/tests/cases/top_workload_results.hex",
      "build/eco/src/tests/cases/top_idle_ops.hex",
      "build/eco/src/tests/cases/top_idle_seeds.hex",
      "build/eco/src/tests/cases/top_idle_results.hex",
      "build/eco/src/tests/cases/top_regs_ops.hex",
      "build/eco/src/tests/cases/top_regs_seeds.hex",
      "build/eco/src/tests/cases/top_regs_results.hex",
      "build/eco/src/tests/cases/top_switch_ops.hex",
      "build/eco/src/tests/cases/top_switch_seeds.hex",
      "build/eco/src/tests/cases/top_switch_results.hex",
      "build/eco/src/tests/cases/top_resets_ops.hex",
      "build/eco/src/tests/cases/top_resets_seeds.hex",
      "build/eco/src/tests/cases/top_resets_results.hex",
      "build/eco/src/tests/cases/top_phase_ops.hex",
      "build/eco/src/tests/cases/top_phase_seeds.hex",
      "build/eco/src/tests/cases/top_phase_results.hex",
      "build/eco/src/tests/cases/top_sweep_stream.hex",
      "build/eco/src/tests/cases/top_sweep_ops.hex",
      "build/eco/src/tests/cases/top_sweep_seeds.hex",
      "build/eco/src/tests/cases/top_sweep_results.hex",
      "build/eco/src/tests/cases/top_truncate_ops.hex",
      "build/eco/src/tests/cases/top_truncate_seeds.hex",
      "build/eco/src/tests/cases/top_truncate_results.hex",
      "build/eco/src/tests/cases/top_drift_ops.hex",
      "build/eco/src/tests/cases/top_drift_seeds.hex",
      "build/eco/src/tests/cases/top_drift_results.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=idle +cases=build/eco/src/tests/cases",
      "+test=regs +cases=build/eco/src/tests/cases",
      "+test=switch +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=phase +cases=build/eco/src/tests/cases",
      "+test=sweep +stream=sweep +cases=build/eco/src/tests/cases",
      "+test=truncate +cases=build/eco/src/tests/cases",
      "+test=drift +watchdog_ms=10 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/rae_engine.py",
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
