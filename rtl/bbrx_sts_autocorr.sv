// Short-training autocorrelator

module bbrx_sts_autocorr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  // Bits 2:0 cannot change the rounding by 16
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        clear,
  input  logic [3:0]  plateau_level,

  output logic        cand_fresh,
  output logic        cand_valid,
  output logic [7:0]  cand_metric,
  output logic [25:0] corr_re,
  output logic [25:0] corr_im,
  output logic [24:0] power_early,
  output logic        power_early_valid
);

  localparam int DEPTH = 48;

  // Cycle s+k of the current sample is step_q[k]
  logic [6:1] step_q;

  logic [10:0] round_re;
  logic [10:0] round_im;
  logic [9:0]  narrow_re;
  logic [9:0]  narrow_im;

  logic [DEPTH-1:0][9:0] history_re_q;
  logic [DEPTH-1:0][9:0] history_im_q;

  logic signed [9:0]  operand_a_re_q;
  logic signed [9:0]  operand_a_im_q;
  logic signed [9:0]  operand_b_re_q;
  logic signed [9:0]  operand_b_im_q;
  logic signed [20:0] product_re;
  logic signed [20:0] product_im;
  logic        [19:0] product_pow;
  logic        [19:0] product_lag_pow;

  logic signed [20:0] new_re_q;
  logic signed [20:0] new_im_q;
  logic        [19:0] new_pow_q;
  logic        [19:0] new_lag_pow_q;
  logic signed [20:0] old_re_q;
  logic signed [20:0] old_im_q;
  logic        [19:0] old_pow_q;
  logic        [19:0] old_lag_pow_q;

  logic signed [25:0] leave_re;
  logic signed [25:0] leave_im;
  logic        [24:0] leave_pow;
  logic        [24:0] leave_lag_pow;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;
  logic        [24:0] sum_pow;
  logic        [24:0] sum_lag_pow;

  logic [24:0] abs_re_q;
  logic [24:0] abs_im_q;
  logic        neg_re_q;
  logic        neg_im_q;
  logic [24:0] window_pow_q;
  logic [24:0] window_lag_pow_q;
  logic [24:0] plateau_power;

  logic [24:0] larger;
  logic [24:0] smaller;
  logic [24:0] magnitude;
  logic [24:0] magnitude_q;

  logic [7:0]  metric;
  logic [28:0] scaled_magnitude;
  logic [28:0] scaled_power;
  logic        plateau;
  logic [5:0]  fill_next;
  logic [25:0] corr_re_next;
  logic [25:0] corr_im_next;

  logic [25:0] corr_re_q;
  logic [25:0] corr_im_q;
  logic [24:0] power_q;
  logic [24:0] lag_power_q;
  logic [5:0]  fill_q;
  logic        cand_valid_q;
  logic [7:0]  cand_metric_q;

  logic history_clk;
  logic operand_clk;
  logic operand_enable;
  logic new_clk;
  logic old_clk;
  logic magnitude_clk;
  logic metric_clk;
  logic window_clk;
  logic window_enable;

  // Track the sample through its six cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[5:1], in_valid};
    end
  end

  // Narrow to 10 bits
  assign round_re  = {in_i[13], in_i[13:4]} + {10'b0, in_i[3]};
  assign round_im  = {in_q[13], in_q[13:4]} + {10'b0, in_q[3]};
  assign narrow_re = (round_re[10] == round_re[9]) ? round_re[9:0] : {round_re[10], {9{~round_re[10]}}};
  assign narrow_im = (round_im[10] == round_im[9]) ? round_im[9:0] : {round_im[10], {9{~round_im[10]}}};

  // Shift the delay line, entry k holds u(n-k) after sample n
  bbrx_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_re_q <= '0;
      history_im_q <= '0;
    end else begin
      history_re_q <= {history_re_q[DEPTH-2:0], narrow_re};
      history_im_q <= {history_im_q[DEPTH-2:0], narrow_im};
    end
  end

  // Share one complex multiplier and squarer between the entering and leaving terms
  // The entering operands are loaded in s+1, and in s+2 taps 31 and 47 give the
  // leaving operands of the next sample. Registering them keeps the mux off the multiplier.
  assign operand_enable = step_q[1] | step_q[2];

  bbrx_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_enable),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_re_q <= '0;
      operand_a_im_q <= '0;
      operand_b_re_q <= '0;
      operand_b_im_q <= '0;
    end else if (step_q[1]) begin
      operand_a_re_q <= history_re_q[0];
      operand_a_im_q <= history_im_q[0];
      operand_b_re_q <= history_re_q[16];
      operand_b_im_q <= history_im_q[16];
    end else begin
      operand_a_re_q <= history_re_q[31];
      operand_a_im_q <= history_im_q[31];
      operand_b_re_q <= history_re_q[47];
      operand_b_im_q <= history_im_q[47];
    end
  end

  assign product_re  = operand_a_re_q * operand_b_re_q + operand_a_im_q * operand_b_im_q;
  assign product_im  = operand_a_im_q * operand_b_re_q - operand_a_re_q * operand_b_im_q;
  assign product_pow = operand_a_re_q * operand_a_re_q + operand_a_im_q * operand_a_im_q;
  assign product_lag_pow = operand_b_re_q * operand_b_re_q + operand_b_im_q * operand_b_im_q;

  // Hold the entering terms
  bbrx_clock_gate u_new_gate (
    .clk     (clk),
    .enable  (step_q[2]),
    .scan_en (scan_en),
    .gclk    (new_clk)
  );

  always_ff @(posedge new_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_re_q  <= '0;
      new_im_q  <= '0;
      new_pow_q <= '0;
      new_lag_pow_q <= '0;
    end else begin
      new_re_q  <= product_re;
      new_im_q  <= product_im;
      new_pow_q <= product_pow;
      new_lag_pow_q <= product_lag_pow;
    end
  end

  // Update the window sums, leaving terms only once the window is full
  assign leave_re  = fill_q[5] ? 26'(old_re_q) : 26'sd0;
  assign leave_im  = fill_q[5] ? 26'(old_im_q) : 26'sd0;
  assign leave_pow = fill_q[5] ? 25'(old_pow_q) : 25'd0;
  assign leave_lag_pow = fill_q[5] ? 25'(old_lag_pow_q) : 25'd0;

  // The sums hold at most 32 products, so they cannot overflow their width
  assign sum_re  = $signed(corr_re_q) + 26'(new_re_q) - leave_re;
  assign sum_im  = $signed(corr_im_q) + 26'(new_im_q) - leave_im;
  assign sum_pow = power_q + 25'(new_pow_q) - leave_pow;
  assign sum_lag_pow = lag_power_q + 25'(new_lag_pow_q) - leave_lag_pow;

  // Split the sums into sign and magnitude, which is at most 2^24
  bbrx_clock_gate u_old_gate (
    .clk     (clk),
    .enable  (step_q[3]),
    .scan_en (scan_en),
    .gclk    (old_clk)
  );

  always_ff @(posedge old_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_re_q     <= '0;
      old_im_q     <= '0;
      old_pow_q    <= '0;
      old_lag_pow_q <= '0;
      abs_re_q     <= '0;
      abs_im_q     <= '0;
      neg_re_q     <= 1'b0;
      neg_im_q     <= 1'b0;
      window_pow_q <= '0;
      window_lag_pow_q <= '0;
    end else begin
      old_re_q     <= product_re;
      old_im_q     <= product_im;
      old_pow_q    <= product_pow;
      old_lag_pow_q <= product_lag_pow;
      abs_re_q     <= sum_re[25] ? 25'(-sum_re) : sum_re[24:0];
      abs_im_q     <= sum_im[25] ? 25'(-sum_im) : sum_im[24:0];
      neg_re_q     <= sum_re[25];
      neg_im_q     <= sum_im[25];
      window_pow_q <= sum_pow;
      window_lag_pow_q <= sum_lag_pow;
    end
  end

  // Approximate the magnitude of C
  assign larger    = (abs_re_q >= abs_im_q) ? abs_re_q : abs_im_q;
  assign smaller   = (abs_re_q >= abs_im_q) ? abs_im_q : abs_re_q;
  assign magnitude = larger + (smaller >> 1);

  bbrx_clock_gate u_magnitude_gate (
    .clk     (clk),
    .enable  (step_q[4]),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q <= '0;
    end else begin
      magnitude_q <= magnitude;
    end
  end

  // Form the candidate
  bbrx_log_metric u_metric (
    .value  ({7'b0, magnitude_q}),
    .metric (metric)
  );

  assign scaled_magnitude = {magnitude_q, 4'b0};
  // Normalize by the larger half, or a packet's falling edge passes the plateau
  assign plateau_power    = (window_pow_q >= window_lag_pow_q) ? window_pow_q : window_lag_pow_q;
  assign scaled_power     = {4'b0, plateau_power} * {25'b0, plateau_level};
  assign plateau          = scaled_magnitude >= scaled_power;
  assign fill_next        = fill_q[5] ? fill_q : fill_q + 6'd1;
  assign corr_re_next     = neg_re_q ? 26'(-{1'b0, abs_re_q}) : {1'b0, abs_re_q};
  assign corr_im_next     = neg_im_q ? 26'(-{1'b0, abs_im_q}) : {1'b0, abs_im_q};

  bbrx_clock_gate u_metric_gate (
    .clk     (clk),
    .enable  (step_q[5]),
    .scan_en (scan_en),
    .gclk    (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_metric_q <= '0;
    end else begin
      cand_metric_q <= metric;
    end
  end

  // Load or clear the window, on the sample or on the decision
  // The decision comes in s+6, one cycle after the load, so the gate also opens on
  // clear, and an edge without step_q[5] clears. Clear then drives only the gate enable.
  assign window_enable = step_q[5] | clear;

  bbrx_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_enable),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_re_q    <= '0;
      corr_im_q    <= '0;
      power_q      <= '0;
      lag_power_q  <= '0;
      fill_q       <= '0;
      cand_valid_q <= 1'b0;
    end else if (step_q[5]) begin
      corr_re_q    <= corr_re_next;
      corr_im_q    <= corr_im_next;
      power_q      <= window_pow_q;
      lag_power_q  <= window_lag_pow_q;
      fill_q       <= fill_next;
      cand_valid_q <= fill_next[5] & plateau;
    end else begin
      corr_re_q    <= '0;
      corr_im_q    <= '0;
      power_q      <= '0;
      lag_power_q  <= '0;
      fill_q       <= '0;
      cand_valid_q <= 1'b0;
    end
  end

  // Check that a decision never falls on a window load
  decision_apart_from_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(clear && step_q[5]));

  assign cand_fresh  = step_q[6];
  assign cand_valid  = cand_valid_q;
  assign cand_metric = cand_metric_q;
  assign corr_re     = corr_re_q;
  assign corr_im     = corr_im_q;

  // The window power a cycle ahead of the candidate, for the end test's adder
  assign power_early       = window_pow_q;
  assign power_early_valid = step_q[5];

endmodule
