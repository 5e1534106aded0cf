// Receive channel

module bbrx_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [47:0]  adc_data,
  input  logic         adc_valid,

  output logic         dm_valid,
  output logic [15:0]  dm_i,
  output logic [15:0]  dm_q,
  output logic [11:0]  dm_weight,
  output logic [5:0]   dm_carrier,
  output logic         dm_last,
  output logic         mac_event_valid,
  output logic [2:0]   mac_event_code,
  output logic [7:0]   mac_event_metric,

  input  logic [31:0]  cfg0,
  input  logic [31:0]  cfg1,
  input  logic [31:0]  cfg2,
  input  logic         cfg_abort,

  output logic [31:0]  status0,
  output logic [31:0]  status1,
  output logic [31:0]  status2,
  output logic [31:0]  status3,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  input  logic [3:0]   bist_hit,
  output logic [255:0] bist_rdata
);

  localparam int ANTENNAS = 2;

  // Split the configuration, dropping reserved bits
  logic        enable;
  logic [3:0]  dc_shift;
  logic [3:0]  plateau_level;
  logic [6:0]  backoff;
  logic [7:0]  det_thr;
  logic [4:0]  margin;
  logic [7:0]  lts_offset;
  logic [7:0]  end_thr;
  logic [7:0]  end_time;
  logic [10:0] max_symbols;
  logic [3:0]  out_shift;
  logic [4:0]  weight_shift;
  logic [31:0] cfg0_used;
  logic [31:0] cfg1_used;
  logic [31:0] cfg2_used;
  logic [15:0] signature;

  assign cfg0_used = cfg0 & 32'hff7f_0f1f;
  assign cfg1_used = cfg1 & 32'hffff_ff1f;
  assign cfg2_used = cfg2 & 32'h1f0f_07ff;

  assign enable = cfg0_used[0];
  assign dc_shift = cfg0_used[4:1];
  assign plateau_level = cfg0_used[11:8];
  assign backoff = cfg0_used[22:16];
  assign det_thr = cfg0_used[31:24];
  assign margin = cfg1_used[4:0];
  assign lts_offset = cfg1_used[15:8];
  assign end_thr = cfg1_used[23:16];
  assign end_time = cfg1_used[31:24];
  assign max_symbols = cfg2_used[10:0];
  assign out_shift = cfg2_used[19:16];
  assign weight_shift = cfg2_used[28:24];

  assign signature = cfg0_used[15:0] ^ cfg0_used[31:16] ^ cfg1_used[15:0] ^ cfg1_used[31:16] ^ cfg2_used[15:0] ^ cfg2_used[31:16];

  // Declare the channel-wide control
  logic        decide;
  logic        cut;
  logic [6:0]  backoff_eff;
  logic [6:0]  window_backoff;
  logic        read_req;
  logic        rewind;
  logic [8:0]  rewind_delta;
  logic [16:0] read_index;
  logic [15:0] step;
  logic        rep_valid;
  logic        rep_first;
  logic        rep_stop;
  logic        score_valid;
  logic        step_load;
  logic [15:0] step_theta;
  logic        eval;
  logic        best_found;
  logic [7:0]  best_metric;
  logic [8:0]  best_index;
  logic        limit_pending;
  logic        flush_done;
  logic [7:0]  frames_count;
  logic [7:0]  clip_count;
  logic [7:0]  overrun_count;
  logic [1:0]  state;
  logic [15:0] start_count;
  logic [15:0] restart_count;
  logic [15:0] sync_count;
  logic [15:0] end_count;
  logic [7:0]  sync_metric;

  // Register the ADC input
  logic        accept;
  logic [11:0] adc_i [ANTENNAS];
  logic [11:0] adc_q [ANTENNAS];

  bbrx_adc_input u_adc_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .accept        (accept),
    .sample_i0     (adc_i[0]),
    .sample_q0     (adc_q[0]),
    .sample_i1     (adc_i[1]),
    .sample_q1     (adc_q[1]),
    .overrun_count (overrun_count)
  );

  // Declare the per-antenna signals
  logic        live_valid [ANTENNAS];
  logic [13:0] live_i [ANTENNAS];
  logic [13:0] live_q [ANTENNAS];
  logic [8:0]  live_pos [ANTENNAS];
  logic        wr_req [ANTENNAS];
  logic [7:0]  wr_addr [ANTENNAS];
  logic [63:0] wr_data [ANTENNAS];
  logic        cand_valid [ANTENNAS];
  logic [7:0]  cand_metric [ANTENNAS];
  logic [25:0] corr_re [ANTENNAS];
  logic [25:0] corr_im [ANTENNAS];
  logic [24:0] power_early [ANTENNAS];
  logic        power_early_valid [ANTENNAS];
  logic        rd_req [ANTENNAS];
  logic [7:0]  rd_addr [ANTENNAS];
  logic [63:0] rd_data [ANTENNAS];
  logic        rd_valid [ANTENNAS];
  logic [13:0] replay_i [ANTENNAS];
  logic [13:0] replay_q [ANTENNAS];
  logic [3:0]  replay_tag [ANTENNAS];
  logic        derotated_valid [ANTENNAS];
  logic [13:0] derotated_i [ANTENNAS];
  logic [13:0] derotated_q [ANTENNAS];
  logic [3:0]  derotated_tag [ANTENNAS];
  logic [14:0] magnitude [ANTENNAS];

  // Both antennas run in lockstep, so antenna 0 alone gives the strobes and positions,
  // and every memory sees the same bist_en, so one strip register holds the channel idle
  /* verilator lint_off UNUSEDSIGNAL */
  logic        cand_fresh [ANTENNAS];
  logic        magnitude_valid [ANTENNAS];
  logic [8:0]  read_pos [ANTENNAS];
  logic        bist_active [4];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_ant
    logic        dc_valid;
    logic [11:0] dc_i;
    logic [11:0] dc_q;
    logic [3:0]  tag;

    bbrx_dc_removal u_dc_removal (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (accept),
      .in_i      (adc_i[a]),
      .in_q      (adc_q[a]),
      .dc_shift  (dc_shift),
      .out_valid (dc_valid),
      .out_i     (dc_i),
      .out_q     (dc_q)
    );

    bbrx_halfband u_halfband (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (dc_valid),
      .in_i      (dc_i),
      .in_q      (dc_q),
      .out_valid (live_valid[a]),
      .out_i     (live_i[a]),
      .out_q     (live_q[a])
    );

    bbrx_gain_tag u_gain_tag (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .in_i    (live_i[a]),
      .in_q    (live_q[a]),
      .tag     (tag)
    );

    bbrx_write_packer u_write_packer (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (live_valid[a]),
      .in_i     (live_i[a]),
      .in_q     (live_q[a]),
      .tag      (tag),
      .live_pos (live_pos[a]),
      .wr_req   (wr_req[a]),
      .wr_addr  (wr_addr[a]),
      .wr_data  (wr_data[a])
    );

    bbrx_sts_autocorr u_sts_autocorr (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (live_valid[a]),
      .in_i          (live_i[a]),
      .in_q          (live_q[a]),
      .clear         (decide),
      .plateau_level (plateau_level),
      .cand_fresh    (cand_fresh[a]),
      .cand_valid    (cand_valid[a]),
      .cand_metric   (cand_metric[a]),
      .corr_re       (corr_re[a]),
      .corr_im       (corr_im[a]),
      .power_early   (power_early[a]),
      .power_early_valid (power_early_valid[a])
    );

    bbrx_replay u_replay (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read_req     (read_req),
      .load         (decide),
      .live_valid   (live_valid[a]),
      .live_pos     (live_pos[a]),
      .backoff      (backoff_eff),
      .rewind       (rewind),
      .rewind_delta (rewind_delta),
      .rd_req       (rd_req[a]),
      .rd_addr      (rd_addr[a]),
      .rd_data      (rd_data[a]),
      .rd_valid     (rd_valid[a]),
      .out_i        (replay_i[a]),
      .out_q        (replay_q[a]),
      .out_tag      (replay_tag[a]),
      .read_pos     (read_pos[a])
    );

    // The read register fills in r + 2, the cycle in which the step is taken
    bbrx_derotator u_derotator (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .phase_start (rd_valid[a]),
      .index       (read_index),
      .step        (step),
      .in_i        (replay_i[a]),
      .in_q        (replay_q[a]),
      .in_tag      (replay_tag[a]),
      .out_valid   (derotated_valid[a]),
      .out_i       (derotated_i[a]),
      .out_q       (derotated_q[a]),
      .out_tag     (derotated_tag[a])
    );

    bbrx_lts_xcorr u_lts_xcorr (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (derotated_valid[a]),
      .in_i      (derotated_i[a]),
      .in_q      (derotated_q[a]),
      .out_valid (magnitude_valid[a]),
      .magnitude (magnitude[a])
    );
  end

  // Connect the preamble buffers
  // A lost write cannot happen at the specification's rates and is not reported
  /* verilator lint_off UNUSEDSIGNAL */
  logic wr_lost [4];
  /* verilator lint_on UNUSEDSIGNAL */

  bbrx_sram_256x64 u_pbuf0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_req        (rd_req[0]),
    .rd_addr       (rd_addr[0]),
    .rd_data       (rd_data[0]),
    .rd_valid      (rd_valid[0]),
    .wr_req        (wr_req[0]),
    .wr_addr       (wr_addr[0]),
    .wr_data       (wr_data[0]),
    .wr_mask       ({64{1'b1}}),
    .wr_lost       (wr_lost[0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_selected (bist_hit[0]),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_active   (bist_active[0])
  );

  bbrx_sram_256x64 u_pbuf1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_req        (rd_req[1]),
    .rd_addr       (rd_addr[1]),
    .rd_data       (rd_data[1]),
    .rd_valid      (rd_valid[1]),
    .wr_req        (wr_req[1]),
    .wr_addr       (wr_addr[1]),
    .wr_data       (wr_data[1]),
    .wr_mask       ({64{1'b1}}),
    .wr_lost       (wr_lost[1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_selected (bist_hit[1]),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_active   (bist_active[1])
  );

  // Connect the capture controller, estimator and search
  bbrx_capture_ctrl u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .backoff          (backoff),
    .det_thr          (det_thr),
    .margin           (margin),
    .lts_offset       (lts_offset),
    .end_thr          (end_thr),
    .end_time         (end_time),
    .abort_command    (cfg_abort),
    .bist_active      (bist_active[0]),
    .cand_fresh       (cand_fresh[0]),
    .cand_valid0      (cand_valid[0]),
    .cand_metric0     (cand_metric[0]),
    .cand_valid1      (cand_valid[1]),
    .cand_metric1     (cand_metric[1]),
    .power_strobe     (power_early_valid[0]),
    .power0           (power_early[0]),
    .power1           (power_early[1]),
    .live_pos         (live_pos[0]),
    .read_pos         (read_pos[0]),
    .step_load        (step_load),
    .step_theta       (step_theta),
    .eval             (eval),
    .best_found       (best_found),
    .best_metric      (best_metric),
    .best_index       (best_index),
    .limit_pending    (limit_pending),
    .flush_done       (flush_done),
    .frames_count     (frames_count),
    .decide           (decide),
    .cut              (cut),
    .backoff_eff      (backoff_eff),
    .window_backoff   (window_backoff),
    .read_req         (read_req),
    .rewind           (rewind),
    .rewind_delta     (rewind_delta),
    .read_index       (read_index),
    .step             (step),
    .rep_valid        (rep_valid),
    .rep_first        (rep_first),
    .rep_stop         (rep_stop),
    .score_valid      (score_valid),
    .mac_event_valid  (mac_event_valid),
    .mac_event_code   (mac_event_code),
    .mac_event_metric (mac_event_metric),
    .state            (state),
    .start_count      (start_count),
    .restart_count    (restart_count),
    .sync_count       (sync_count),
    .end_count        (end_count),
    .sync_metric      (sync_metric)
  );

  bbrx_cfo_estimator u_cfo_estimator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .arm          (decide),
    .fresh        (cand_fresh[0]),
    .corr_re0     (corr_re[0]),
    .corr_im0     (corr_im[0]),
    .corr_re1     (corr_re[1]),
    .corr_im1     (corr_im[1]),
    .step_load    (step_load),
    .theta        (step_theta)
  );

  bbrx_timing_search u_timing_search (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (magnitude_valid[0]),
    .magnitude0  (magnitude[0]),
    .magnitude1  (magnitude[1]),
    .score_valid (score_valid),
    .clear       (decide),
    .backoff     (window_backoff),
    .eval        (eval),
    .best_found  (best_found),
    .best_metric (best_metric),
    .best_index  (best_index)
  );

  // Connect the back end
  logic               slot_valid;
  logic signed [15:0] slot_re;
  logic signed [15:0] slot_im;
  logic               fft_valid;
  logic signed [15:0] fft_re;
  logic signed [15:0] fft_im;
  logic [5:0]         fft_index;
  logic               fft_antenna;
  logic               fftbuf_rd_req;
  logic [5:0]         fftbuf_rd_addr;
  logic [63:0]        fftbuf_rd_data;
  logic               fftbuf_wr_req;
  logic [5:0]         fftbuf_wr_addr;
  logic [63:0]        fftbuf_wr_data;
  logic [63:0]        fftbuf_wr_mask;
  logic               bin_read;
  logic [5:0]         bin;
  logic [1:0]         bin_training;
  logic               bin_symbol;
  logic [63:0]        bin_data;
  logic               chest_rd_req;
  logic [7:0]         chest_rd_addr;
  logic [63:0]        chest_rd_data;
  logic               chest_wr_req;
  logic [7:0]         chest_wr_addr;
  logic [63:0]        chest_wr_data;
  logic [63:0]        chest_wr_mask;
  logic               estimate_valid;
  logic [63:0]        estimate;
  logic               result_valid;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;
  logic [11:0]        result_weight;
  logic [5:0]         result_carrier;
  logic               result_last;

  // The reorder buffer and estimator take their data from the read registers at fixed cycles
  /* verilator lint_off UNUSEDSIGNAL */
  logic               bin_valid;
  logic               fftbuf_rd_valid;
  logic               chest_rd_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  bbrx_symbol_framer u_symbol_framer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (decide),
    .cut           (cut),
    .max_symbols   (max_symbols),
    .rep_valid     (rep_valid),
    .rep_i0        (derotated_i[0]),
    .rep_q0        (derotated_q[0]),
    .rep_i1        (derotated_i[1]),
    .rep_q1        (derotated_q[1]),
    .rep_tag0      (derotated_tag[0]),
    .rep_tag1      (derotated_tag[1]),
    .rep_first     (rep_first),
    .rep_stop      (rep_stop),
    .slot_valid    (slot_valid),
    .slot_re       (slot_re),
    .slot_im       (slot_im),
    .limit_pending (limit_pending),
    .flush_done    (flush_done),
    .frames_count  (frames_count),
    .clip_count    (clip_count)
  );

  bbrx_fft64 u_fft64 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (decide),
    .cut         (cut),
    .in_valid    (slot_valid),
    .in_re       (slot_re),
    .in_im       (slot_im),
    .out_valid   (fft_valid),
    .out_re      (fft_re),
    .out_im      (fft_im),
    .out_index   (fft_index),
    .out_antenna (fft_antenna)
  );

  bbrx_reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .restart        (decide),
    .cut            (cut),
    .fft_valid      (fft_valid),
    .fft_re         (fft_re),
    .fft_im         (fft_im),
    .fft_index      (fft_index),
    .fft_antenna    (fft_antenna),
    .fftbuf_rd_req  (fftbuf_rd_req),
    .fftbuf_rd_addr (fftbuf_rd_addr),
    .fftbuf_rd_data (fftbuf_rd_data),
    .fftbuf_wr_req  (fftbuf_wr_req),
    .fftbuf_wr_addr (fftbuf_wr_addr),
    .fftbuf_wr_data (fftbuf_wr_data),
    .fftbuf_wr_mask (fftbuf_wr_mask),
    .bin_read       (bin_read),
    .bin_valid      (bin_valid),
    .bin            (bin),
    .bin_training   (bin_training),
    .bin_symbol     (bin_symbol),
    .bin_data       (bin_data)
  );

  bbrx_chan_est u_chan_est (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .restart        (decide),
    .cut            (cut),
    .bin_read       (bin_read),
    .bin            (bin),
    .bin_training   (bin_training),
    .bin_symbol     (bin_symbol),
    .bin_data       (bin_data),
    .chest_rd_req   (chest_rd_req),
    .chest_rd_addr  (chest_rd_addr),
    .chest_rd_data  (chest_rd_data),
    .chest_wr_req   (chest_wr_req),
    .chest_wr_addr  (chest_wr_addr),
    .chest_wr_data  (chest_wr_data),
    .chest_wr_mask  (chest_wr_mask),
    .estimate_valid (estimate_valid),
    .estimate       (estimate)
  );

  bbrx_mrc u_mrc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .restart        (decide),
    .cut            (cut),
    .out_shift      (out_shift),
    .weight_shift   (weight_shift),
    .estimate_valid (estimate_valid),
    .bin            (bin),
    .bin_data       (bin_data),
    .estimate       (estimate),
    .result_valid   (result_valid),
    .result_i       (result_i),
    .result_q       (result_q),
    .result_weight  (result_weight),
    .result_carrier (result_carrier),
    .result_last    (result_last)
  );

  bbrx_output_regs u_output_regs (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (result_valid),
    .in_i       (result_i),
    .in_q       (result_q),
    .in_weight  (result_weight),
    .in_carrier (result_carrier),
    .in_last    (result_last),
    .dm_valid   (dm_valid),
    .dm_i       (dm_i),
    .dm_q       (dm_q),
    .dm_weight  (dm_weight),
    .dm_carrier (dm_carrier),
    .dm_last    (dm_last)
  );

  // Connect the back-end memories
  bbrx_sram_256x64 u_chest (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_req        (chest_rd_req),
    .rd_addr       (chest_rd_addr),
    .rd_data       (chest_rd_data),
    .rd_valid      (chest_rd_valid),
    .wr_req        (chest_wr_req),
    .wr_addr       (chest_wr_addr),
    .wr_data       (chest_wr_data),
    .wr_mask       (chest_wr_mask),
    .wr_lost       (wr_lost[2]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_selected (bist_hit[2]),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_active   (bist_active[2])
  );

  bbrx_sram_64x64 u_fftbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_req        (fftbuf_rd_req),
    .rd_addr       (fftbuf_rd_addr),
    .rd_data       (fftbuf_rd_data),
    .rd_valid      (fftbuf_rd_valid),
    .wr_req        (fftbuf_wr_req),
    .wr_addr       (fftbuf_wr_addr),
    .wr_data       (fftbuf_wr_data),
    .wr_mask       (fftbuf_wr_mask),
    .wr_lost       (wr_lost[3]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_selected (bist_hit[3]),
    .bist_addr     (bist_addr[5:0]),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_active   (bist_active[3])
  );

  assign bist_rdata = {fftbuf_rd_data, chest_rd_data, rd_data[1], rd_data[0]};

  // Pack the status values
  assign status0 = {signature, overrun_count, 6'd0, state};
  assign status1 = {restart_count, start_count};
  assign status2 = {end_count, sync_count};
  assign status3 = {clip_count, sync_metric, step};

endmodule
