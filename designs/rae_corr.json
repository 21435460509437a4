{
  "top": "rae_corr",
  "files": [
    "rtl/rae_pkg.sv",
    "rtl/rae_clock_gate.sv",
    "rtl/rae_ca_code.sv",
    "rtl/rae_corr_lane.sv",
    "rtl/rae_corr_ctrl.sv",
    "rtl/rae_corr_dump.sv",
    "rtl/rae_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rae_corr_tb",
    "files": [
      "tb/rae_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/corr_case_samples.hex",
      "tests/cases/corr_case_expect.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loads",
      "+test=idle",
      "+test=ready",
      "+test=reset",
      "+test=case"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rae_lane.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/rae_corr/config.mk",
    "sdc": [
      "constraints/rae_corr.sdc"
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
