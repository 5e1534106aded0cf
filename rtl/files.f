rtl/bbrx_regs_pkg.sv
rtl/bbrx_sync2.sv
rtl/bbrx_reset_sync.sv
rtl/bbrx_clock_gate.sv
rtl/bbrx_sram_256x64.sv
rtl/bbrx_sram_64x64.sv
rtl/bbrx_log_metric.sv
rtl/bbrx_adc_input.sv
rtl/bbrx_dc_removal.sv
rtl/bbrx_halfband.sv
rtl/bbrx_gain_tag.sv
rtl/bbrx_write_packer.sv
rtl/bbrx_sts_autocorr.sv
rtl/bbrx_capture_ctrl.sv
rtl/bbrx_cfo_estimator.sv
rtl/bbrx_replay.sv
rtl/bbrx_derotator.sv
rtl/bbrx_lts_xcorr.sv
rtl/bbrx_timing_search.sv
rtl/bbrx_symbol_framer.sv
rtl/bbrx_fft_twiddle_table.sv
rtl/bbrx_fft_twiddle.sv
rtl/bbrx_fft_bf2i.sv
rtl/bbrx_fft_bf2ii.sv
rtl/bbrx_fft64.sv
rtl/bbrx_reorder.sv
rtl/bbrx_chan_est.sv
rtl/bbrx_mrc.sv
rtl/bbrx_output_regs.sv
rtl/bbrx_channel.sv
rtl/bbrx_bist_south.sv
rtl/bbrx_cfg_cross.sv
rtl/bbrx_status_cross.sv
rtl/bbrx_ahb_slave.sv
rtl/bbrx_regfile.sv
rtl/bbrx.sv
