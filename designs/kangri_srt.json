{
  "top": "kangri_srt",
  "files": [
    "rtl/srt_pkg.sv",
    "rtl/kangri_srt.sv",
    "rtl/srt_axi_regs.sv",
    "rtl/srt_booth_mult.sv",
    "rtl/srt_carrier.sv",
    "rtl/srt_clock_gate.sv",
    "rtl/srt_clock_reset.sv",
    "rtl/srt_dispatch.sv",
    "rtl/srt_fill_in.sv",
    "rtl/srt_kalman_cov.sv",
    "rtl/srt_kalman_cov_add.sv",
    "rtl/srt_kalman_cov_booth.sv",
    "rtl/srt_kalman_cov_delay.sv",
    "rtl/srt_kalman_cov_mac.sv",
    "rtl/srt_kalman_cov_norm.sv",
    "rtl/srt_kalman_cov_root.sv",
    "rtl/srt_kalman_engine.sv",
    "rtl/srt_kalman_gain.sv",
    "rtl/srt_kalman_gain_csa.sv",
    "rtl/srt_kalman_gain_rom.sv",
    "rtl/srt_kalman_gain_tree.sv",
    "rtl/srt_mac.sv",
    "rtl/srt_meas_in.sv",
    "rtl/srt_model_bcast.sv",
    "rtl/srt_model_eval.sv",
    "rtl/srt_model_fit.sv",
    "rtl/srt_moment_acc.sv",
    "rtl/srt_moment_sum.sv",
    "rtl/srt_rsqrt_rom.sv",
    "rtl/srt_spine.sv",
    "rtl/srt_sram_128x64.sv",
    "rtl/srt_state_bank.sv",
    "rtl/srt_stokes_map.sv",
    "rtl/srt_sync.sv",
    "rtl/srt_tap_gen.sv",
    "rtl/srt_tap_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kangri_srt_tb",
    "files": [
      "tb/kangri_srt_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 450,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=resets",
      "+test=axi",
      "+test=late",
      "+test=masking",
      "+test=gap",
      "+test=pmd2",
      "+test=pmd2_mask3",
      "+test=burst",
      "+test=errors",
      "+test=p0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srt_fixed.py",
  "macros": [
    "fakeregfile_128x64",
    "srt_carrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kangri_srt/config.mk",
    "sdc": [
      "constraints/kangri_srt_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
