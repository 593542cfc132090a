{
  "top": "ratingen",
  "files": ["rtl/ratingen_core.sv", "rtl/ratingen.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.398, "target_ns": 8.398},
    {"port": "tnr_clk", "period_ns": 26.874, "target_ns": 26.874},
    {"port": "jtag_tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ratingen_tb",
    "files": ["tb/ratingen_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=link", "+test=carrier", "+test=regen", "+test=ofdm", "+test=rst_core", "+test=rst_tap",
                 "+test=mbist", "+test=workload", "+test=saturation", "+test=ppm_fast", "+test=ppm_slow", "+test=slots"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ratingen_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
