// Capture controller

module bbrx_capture_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic [6:0]  backoff,
  input  logic [7:0]  det_thr,
  input  logic [4:0]  margin,
  input  logic [7:0]  lts_offset,
  input  logic [7:0]  end_thr,
  input  logic [7:0]  end_time,
  input  logic        abort_command,
  input  logic        bist_active,

  input  logic        cand_fresh,
  input  logic        cand_valid0,
  input  logic [7:0]  cand_metric0,
  input  logic        cand_valid1,
  input  logic [7:0]  cand_metric1,
  input  logic        power_strobe,
  input  logic [24:0] power0,
  input  logic [24:0] power1,
  input  logic [8:0]  live_pos,
  input  logic [8:0]  read_pos,

  input  logic        step_load,
  input  logic [15:0] step_theta,

  input  logic        eval,
  input  logic        best_found,
  input  logic [7:0]  best_metric,
  input  logic [8:0]  best_index,

  input  logic        limit_pending,
  input  logic        flush_done,
  input  logic [7:0]  frames_count,

  output logic        decide,
  output logic        cut,
  output logic [6:0]  backoff_eff,
  output logic [6:0]  window_backoff,
  output logic        read_req,
  output logic        rewind,
  output logic [8:0]  rewind_delta,
  output logic [16:0] read_index,
  output logic [15:0] step,

  output logic        rep_valid,
  output logic        rep_first,
  output logic        rep_stop,
  output logic        score_valid,

  output logic        mac_event_valid,
  output logic [2:0]  mac_event_code,
  output logic [7:0]  mac_event_metric,

  output logic [1:0]  state,
  output logic [15:0] start_count,
  output logic [15:0] restart_count,
  output logic [15:0] sync_count,
  output logic [15:0] end_count,
  output logic [7:0]  sync_metric
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] SYNC    = 2'd1;
  localparam logic [1:0] RECEIVE = 2'd2;

  localparam logic [2:0] CODE_NOSYNC  = 3'd0;
  localparam logic [2:0] CODE_START   = 3'd1;
  localparam logic [2:0] CODE_RESTART = 3'd2;
  localparam logic [2:0] CODE_SYNC    = 3'd3;
  localparam logic [2:0] CODE_POWER   = 3'd4;
  localparam logic [2:0] CODE_LIMIT   = 3'd5;
  localparam logic [2:0] CODE_ABORT   = 3'd6;
  localparam logic [2:0] CODE_CUT     = 3'd7;

  localparam int REPLAY_DEPTH = 29;

  logic [1:0]  state_q;
  logic [1:0]  state_d;
  logic [7:0]  thr_q;
  logic [7:0]  cur_q;
  logic        read_strobe_q;
  logic [16:0] index_q;
  logic [16:0] read_index_q;
  logic [15:0] step_q;

  assign backoff_eff = (backoff < 7'd4) ? 7'd4 : backoff;

  // Hold the back-off of the decision for the search window, so a write in SYNC cannot move it
  logic [6:0] window_backoff_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_backoff_q <= 7'd4;
    end else if (decide) begin
      window_backoff_q <= backoff_eff;
    end
  end

  assign window_backoff = window_backoff_q;

  // Decode the state
  logic in_idle;
  logic in_sync;
  logic in_receive;

  assign in_idle = state_q == IDLE;
  assign in_sync = state_q == SYNC;
  assign in_receive = state_q == RECEIVE;

  // Compare the registered metrics with det_thr in IDLE and with the packet's threshold otherwise
  logic above0;
  logic above1;

  assign above0 = cand_valid0 & (in_idle ? (cand_metric0 > det_thr) : (cand_metric0 > thr_q));
  assign above1 = cand_valid1 & (in_idle ? (cand_metric1 > det_thr) : (cand_metric1 > thr_q));
  assign decide = cand_fresh & enable & ~bist_active & (above0 | above1);

  // Form the new current metric and threshold beside the compare
  logic       take1;
  logic [7:0] new_cur;
  logic [8:0] thr_sum0;
  logic [8:0] thr_sum1;
  logic [7:0] thr_option0;
  logic [7:0] thr_option1;
  logic [7:0] new_thr;

  assign take1 = cand_valid1 & (~cand_valid0 | (cand_metric1 > cand_metric0));
  assign new_cur = take1 ? cand_metric1 : cand_metric0;
  assign thr_sum0 = {1'b0, cand_metric0} + {4'd0, margin};
  assign thr_sum1 = {1'b0, cand_metric1} + {4'd0, margin};
  assign thr_option0 = thr_sum0[8] ? 8'hff : thr_sum0[7:0];
  assign thr_option1 = thr_sum1[8] ? 8'hff : thr_sum1[7:0];
  assign new_thr = take1 ? thr_option1 : thr_option0;

  // Register the long-training threshold, which changes only after a decision
  logic signed [9:0] sync_sum;
  logic [7:0]        sync_level_q;
  logic              sync_ok;

  assign sync_sum = $signed({2'd0, cur_q >> 1}) + $signed({{2{lts_offset[7]}}, lts_offset});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_level_q <= 8'd0;
    end else if (sync_sum < 0) begin
      sync_level_q <= 8'd0;
    end else if (sync_sum > 10'sd255) begin
      sync_level_q <= 8'hff;
    end else begin
      sync_level_q <= sync_sum[7:0];
    end
  end

  assign sync_ok = best_found & (best_metric >= sync_level_q);

  // Rank the outcomes of this cycle, a decision first
  logic quiet;
  logic abort_sync;
  logic eval_taken;
  logic sync_found;
  logic sync_missed;
  logic flush_end;
  logic to_idle;
  logic end_open;

  assign cut = bist_active & ~in_idle;
  assign quiet = ~decide & ~cut;
  assign abort_sync = quiet & in_sync & abort_command;
  assign eval_taken = quiet & in_sync & ~abort_command & eval;
  assign sync_found = eval_taken & sync_ok;
  assign sync_missed = eval_taken & ~sync_ok;
  assign flush_end = quiet & in_receive & flush_done;
  assign to_idle = cut | abort_sync | sync_missed | flush_end;
  assign end_open = quiet & in_receive & ~flush_end;

  always_comb begin
    if (decide) begin
      state_d = SYNC;
    end else if (to_idle) begin
      state_d = IDLE;
    end else if (sync_found) begin
      state_d = RECEIVE;
    end else begin
      state_d = state_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_q <= 8'd0;
    end else if (decide) begin
      thr_q <= new_thr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_q <= 8'd0;
    end else if (decide) begin
      cur_q <= new_cur;
    end
  end

  // Read the replay one cycle after each candidate, in SYNC and RECEIVE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe_q <= 1'b0;
    end else begin
      read_strobe_q <= cand_fresh;
    end
  end

  assign read_req = read_strobe_q & ~in_idle;

  // Clear the sample index on a decision and move it back on the sync
  logic        index_enable;
  logic        index_clk;
  logic [16:0] sync_index;
  logic [16:0] index_d;

  assign sync_index = {8'd0, best_index} - 17'd130;
  assign index_enable = read_req | decide | sync_found;

  always_comb begin
    if (decide) begin
      index_d = 17'd0;
    end else if (sync_found) begin
      index_d = sync_index;
    end else begin
      index_d = index_q + 17'd1;
    end
  end

  bbrx_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (index_enable),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= 17'd0;
    end else begin
      index_q <= index_d;
    end
  end

  // The pointers keep their offset from the index, so the rewind is sent as a difference
  assign rewind = sync_found;
  assign rewind_delta = index_q[8:0] - best_index + 9'd130;

  // Test the power of the live stream
  logic [31:0] power_sum;
  logic [31:0] power_sum_q;
  logic        power_sum_clk;
  logic [7:0]  power_level;
  logic        low_clk;
  logic        low_q;
  logic        counting_q;
  logic        low_strobe_q;
  logic        count_clk;
  logic [7:0]  low_count_q;
  logic [7:0]  end_time_eff;
  logic        count_reached;
  logic        power_pending_q;
  logic        end_clear;

  // Add the antennas' window powers in s+5, so s+6 holds only the metric and the compare
  assign power_sum = {7'd0, power0} + {7'd0, power1};

  bbrx_clock_gate u_power_sum_gate (
    .clk     (clk),
    .enable  (power_strobe),
    .scan_en (scan_en),
    .gclk    (power_sum_clk)
  );

  always_ff @(posedge power_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum_q <= 32'd0;
    end else begin
      power_sum_q <= power_sum;
    end
  end

  bbrx_log_metric u_power_log (
    .value  (power_sum_q),
    .metric (power_level)
  );

  bbrx_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (cand_fresh),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  // The test counts only samples whose s+6 falls in RECEIVE before any end is recorded.
  // It acts one cycle later, so an end in the same cycle s+6 also cancels it.
  assign end_clear = decide | to_idle;

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= 1'b0;
      counting_q <= 1'b0;
    end else begin
      low_q <= power_level < end_thr;
      counting_q <= in_receive & ~power_pending_q & ~end_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_strobe_q <= 1'b0;
    end else begin
      low_strobe_q <= cand_fresh;
    end
  end

  bbrx_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (low_strobe_q),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_count_q <= 8'd0;
    end else if (!counting_q || !low_q) begin
      low_count_q <= 8'd0;
    end else if (low_count_q != 8'hff) begin
      low_count_q <= low_count_q + 8'd1;
    end
  end

  assign end_time_eff = (end_time == 8'd0) ? 8'd1 : end_time;
  assign count_reached = ({1'b0, low_count_q} + 9'd1) >= {1'b0, end_time_eff};

  // Latch the first cause of an end in RECEIVE
  // In a tie power goes first, then the limit, then an abort
  logic       power_record;
  logic       power_mark;
  logic       limit_mark;
  logic       abort_mark;
  logic       abort_seen_q;
  logic       cause_set_q;
  logic [2:0] cause_q;
  logic       abort_pending_q;
  logic [8:0] record_index_q;
  logic [8:0] end_distance_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_seen_q <= 1'b0;
    end else begin
      abort_seen_q <= end_open & abort_command & ~abort_pending_q;
    end
  end

  assign power_record = low_strobe_q & counting_q & low_q & count_reached;
  assign power_mark = power_record & ~end_clear;
  assign limit_mark = end_open & limit_pending;
  assign abort_mark = abort_seen_q & ~end_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cause_set_q <= 1'b0;
      cause_q <= CODE_LIMIT;
      abort_pending_q <= 1'b0;
      power_pending_q <= 1'b0;
    end else if (end_clear) begin
      cause_set_q <= 1'b0;
      cause_q <= CODE_LIMIT;
      abort_pending_q <= 1'b0;
      power_pending_q <= 1'b0;
    end else begin
      if (!cause_set_q && (power_mark || limit_mark || abort_mark)) begin
        cause_set_q <= 1'b1;
        if (power_mark) begin
          cause_q <= CODE_POWER;
        end else if (limit_mark) begin
          cause_q <= CODE_LIMIT;
        end else begin
          cause_q <= CODE_ABORT;
        end
      end
      if (abort_mark) begin
        abort_pending_q <= 1'b1;
      end
      if (power_mark) begin
        power_pending_q <= 1'b1;
      end
    end
  end

  // Count the end position from the read position at the record
  // The end lies the lag less end_time and the window length ahead, never behind
  logic [8:0]  end_distance;
  logic [8:0]  lag;
  // Bit 9 is 0 whenever the distance is not negative
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] distance_signed;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lag = live_pos - read_pos;
  assign distance_signed = {2'b00, lag} - {3'b000, end_time_eff} - 11'd31;
  assign end_distance = distance_signed[10] ? 9'd0 : distance_signed[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_index_q <= 9'd0;
      end_distance_q <= 9'd0;
    end else if (power_mark) begin
      record_index_q <= index_q[8:0];
      end_distance_q <= end_distance;
    end
  end

  // Flag the first rewound sample and the stopped ones
  // A record or abort noted in the read cycle itself still counts, as it happened a cycle earlier.
  logic       read_clk;
  logic       first_pending_q;
  logic       first_read_q;
  logic       stop_read_q;
  logic       stop_now;
  logic       flag_clk;
  logic       first_out_q;
  logic       stop_out_q;
  logic [8:0] read_distance;
  logic       kill;
  logic [REPLAY_DEPTH:1] replay_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending_q <= 1'b0;
    end else if (decide || to_idle) begin
      first_pending_q <= 1'b0;
    end else if (sync_found) begin
      first_pending_q <= 1'b1;
    end else if (read_req) begin
      first_pending_q <= 1'b0;
    end
  end

  assign read_distance = index_q[8:0] - record_index_q;
  assign stop_now = abort_pending_q | abort_seen_q | (power_pending_q & (read_distance >= end_distance_q))
                  | (power_record & (end_distance == 9'd0));

  bbrx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_req),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_q <= 17'd0;
      first_read_q <= 1'b0;
      stop_read_q <= 1'b0;
    end else begin
      read_index_q <= index_q;
      first_read_q <= first_pending_q;
      stop_read_q <= stop_now;
    end
  end

  assign read_index = read_index_q;

  // Move the flags on before the next read overwrites them
  bbrx_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (replay_valid_q[16]),
    .scan_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_out_q <= 1'b0;
      stop_out_q <= 1'b0;
    end else begin
      first_out_q <= first_read_q;
      stop_out_q <= stop_read_q;
    end
  end

  // Track every replay read in flight, dropping the old ones on a decision or cut
  assign kill = decide | cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid_q <= '0;
    end else begin
      replay_valid_q <= {replay_valid_q[REPLAY_DEPTH-1:1], read_req} & {REPLAY_DEPTH{~kill}};
    end
  end

  assign rep_valid = replay_valid_q[20];
  assign rep_first = first_out_q;
  assign rep_stop = stop_out_q;
  assign score_valid = replay_valid_q[29];

  // Clear the phase step on a decision and load the estimate
  logic step_clk;

  bbrx_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (decide | step_load),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 16'd0;
    end else if (decide) begin
      step_q <= 16'd0;
    end else begin
      step_q <= step_theta;
    end
  end

  assign step = step_q;

  // Pick the event of this cycle
  logic       event_now;
  logic [2:0] event_code;
  logic [7:0] event_metric;

  assign event_now = decide | to_idle | sync_found;

  always_comb begin
    if (decide) begin
      event_code = in_idle ? CODE_START : CODE_RESTART;
      event_metric = new_cur;
    end else if (cut) begin
      event_code = CODE_CUT;
      event_metric = in_receive ? frames_count : 8'd0;
    end else if (abort_sync) begin
      event_code = CODE_ABORT;
      event_metric = 8'd0;
    end else if (sync_found) begin
      event_code = CODE_SYNC;
      event_metric = best_metric;
    end else if (sync_missed) begin
      event_code = CODE_NOSYNC;
      event_metric = 8'd0;
    end else begin
      event_code = cause_q;
      event_metric = frames_count;
    end
  end

  // Delay the event two cycles to the port
  logic       event_valid_q;
  logic [2:0] event_code_q;
  logic [7:0] event_metric_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
      event_code_q <= 3'd0;
      event_metric_q <= 8'd0;
      mac_event_valid <= 1'b0;
      mac_event_code <= 3'd0;
      mac_event_metric <= 8'd0;
    end else begin
      event_valid_q <= event_now;
      if (event_now) begin
        event_code_q <= event_code;
        event_metric_q <= event_metric;
      end
      mac_event_valid <= event_valid_q;
      if (event_valid_q) begin
        mac_event_code <= event_code_q;
        mac_event_metric <= event_metric_q;
      end
    end
  end

  // Count the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= 16'd0;
      restart_count <= 16'd0;
      sync_count <= 16'd0;
      end_count <= 16'd0;
      sync_metric <= 8'd0;
    end else begin
      if (decide && in_idle) begin
        start_count <= start_count + 16'd1;
      end
      if (decide && !in_idle) begin
        restart_count <= restart_count + 16'd1;
      end
      if (sync_found) begin
        sync_count <= sync_count + 16'd1;
        sync_metric <= best_metric;
      end
      if (to_idle) begin
        end_count <= end_count + 16'd1;
      end
    end
  end

  assign state = state_q;

endmodule
