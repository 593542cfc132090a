{
  "top": "ratingen",
  "files": [
    "rtl/crx_pkg.sv",
    "rtl/hrg_coef_pkg.sv",
    "rtl/fft_twiddle_pkg.sv",
    "rtl/cdc_fifo.sv",
    "rtl/cfg_regs.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/crx.sv",
    "rtl/crx_agc.sv",
    "rtl/crx_cordic.sv",
    "rtl/crx_cordic_stage.sv",
    "rtl/crx_loop.sv",
    "rtl/crx_sched.sv",
    "rtl/dmap.sv",
    "rtl/eq.sv",
    "rtl/fft.sv",
    "rtl/fft_multiplier.sv",
    "rtl/host_tx.sv",
    "rtl/hrg.sv",
    "rtl/hrg_cic.sv",
    "rtl/hrg_fir.sv",
    "rtl/hrg_mac.sv",
    "rtl/hrg_regen.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/mbist_stage.sv",
    "rtl/ofdm_buf.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tnr_agc_tx.sv",
    "rtl/tnr_rx.sv",
    "rtl/ratingen_core.sv",
    "rtl/ratingen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.398,
      "target_ns": 8.398
    },
    {
      "port": "tnr_clk",
      "period_ns": 26.874,
      "target_ns": 26.874
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ratingen_tb",
    "files": [
      "tb/link_monitor.sv",
      "tb/link_driver.sv",
      "tb/jtag_driver.sv",
      "tb/host_monitor.sv",
      "tb/agc_monitor.sv",
      "tb/ratingen_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=link",
      "+test=carrier",
      "+test=regen",
      "+test=rst_core",
      "+test=rst_tap",
      "+test=mbist",
      "+test=workload",
      "+test=agc_step",
      "+test=saturation",
      "+test=ppm_fast",
      "+test=ppm_slow"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ratingen_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}