{
  "top": "bbrx",
  "files": [
    "rtl/bbrx_regs_pkg.sv",
    "rtl/bbrx_sync2.sv",
    "rtl/bbrx_reset_sync.sv",
    "rtl/bbrx_clock_gate.sv",
    "rtl/bbrx_sram_256x64.sv",
    "rtl/bbrx_sram_64x64.sv",
    "rtl/bbrx_log_metric.sv",
    "rtl/bbrx_adc_input.sv",
    "rtl/bbrx_dc_removal.sv",
    "rtl/bbrx_halfband.sv",
    "rtl/bbrx_gain_tag.sv",
    "rtl/bbrx_write_packer.sv",
    "rtl/bbrx_sts_autocorr.sv",
    "rtl/bbrx_capture_ctrl.sv",
    "rtl/bbrx_cfo_estimator.sv",
    "rtl/bbrx_replay.sv",
    "rtl/bbrx_derotator.sv",
    "rtl/bbrx_lts_xcorr.sv",
    "rtl/bbrx_timing_search.sv",
    "rtl/bbrx_symbol_framer.sv",
    "rtl/bbrx_fft_twiddle_table.sv",
    "rtl/bbrx_fft_twiddle.sv",
    "rtl/bbrx_fft_bf2i.sv",
    "rtl/bbrx_fft_bf2ii.sv",
    "rtl/bbrx_fft64.sv",
    "rtl/bbrx_reorder.sv",
    "rtl/bbrx_chan_est.sv",
    "rtl/bbrx_mrc.sv",
    "rtl/bbrx_output_regs.sv",
    "rtl/bbrx_channel.sv",
    "rtl/bbrx_bist_south.sv",
    "rtl/bbrx_cfg_cross.sv",
    "rtl/bbrx_status_cross.sv",
    "rtl/bbrx_ahb_slave.sv",
    "rtl/bbrx_regfile.sv",
    "rtl/bbrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "hclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "bbrx_tb",
    "files": [
      "model/bbrx_model_pkg.sv",
      "tb/bbrx_signal_pkg.sv",
      "tb/bbrx_ahb_master.sv",
      "tb/bbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/restart.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long_offset",
      "+test=restart",
      "+test=ends",
      "+test=nosync +then=zero_window",
      "+test=noisy_timing",
      "+test=reset_core",
      "+test=reset_fabric +then=reset_gstatus",
      "+test=reset_min +seed=1",
      "+test=overrun",
      "+test=ahb +then=backoff_write",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bbrx_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bbrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
