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
    "rtl/rae_sprt.sv",
    "rtl/rae_result.sv",
    "rtl/rae_regs.sv",
    "rtl/rae_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "fe_clk", "period_ns": 61.094, "target_ns": 61.094}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fe_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rae_top_tb",
    "files": ["tb/rae_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "rae_corr"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/rae_top/config.mk", "sdc": ["constraints/rae_top.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
