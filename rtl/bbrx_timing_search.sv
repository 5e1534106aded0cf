// Long-training timing search

module bbrx_timing_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [14:0] magnitude0,
  input  logic [14:0] magnitude1,
  input  logic        score_valid,
  input  logic        clear,
  input  logic [6:0]  backoff,

  output logic        eval,
  output logic        best_found,
  output logic [7:0]  best_metric,
  output logic [8:0]  best_index
);

  localparam int DEPTH = 64;

  // Wait for the score cycle of the plan
  logic [3:0] strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 4'd0;
    end else begin
      strobe_q <= {strobe_q[2:0], in_valid};
    end
  end

  // Sum the magnitudes, delay them and score
  logic        score_clk;
  logic [15:0] magnitude_sum;
  logic [13:0] reduced;
  logic [13:0] line_q [DEPTH];
  logic [14:0] score_q;

  assign magnitude_sum = {1'b0, magnitude0} + {1'b0, magnitude1};
  assign reduced = 14'(magnitude_sum >> 3);

  bbrx_clock_gate u_score_gate (
    .clk     (clk),
    .enable  (strobe_q[3]),
    .scan_en (scan_en),
    .gclk    (score_clk)
  );

  always_ff @(posedge score_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        line_q[k] <= 14'd0;
      end
      score_q <= 15'd0;
    end else begin
      line_q[0] <= reduced;
      for (int k = 1; k < DEPTH; k++) begin
        line_q[k] <= line_q[k-1];
      end
      score_q <= {1'b0, reduced} + {1'b0, line_q[DEPTH-1]};
    end
  end

  // Keep the best score of the window placed from the decision
  logic [8:0]  window_first;
  logic [8:0]  window_last;
  logic        search_clk;
  logic [8:0]  count_q;
  logic [14:0] best_q;
  logic [8:0]  best_index_q;
  logic        in_window;
  logic        better;
  logic        closing;

  assign window_first = {2'd0, backoff} + 9'd136;
  assign window_last = {2'd0, backoff} + 9'd295;
  assign in_window = (count_q >= window_first) && (count_q <= window_last);
  assign better = score_q > best_q;
  assign closing = score_valid && (count_q == window_last);

  bbrx_clock_gate u_search_gate (
    .clk     (clk),
    .enable  (score_valid | clear),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 9'd0;
      best_q <= 15'd0;
      best_index_q <= 9'd0;
    end else if (clear) begin
      count_q <= 9'd0;
      best_q <= 15'd0;
      best_index_q <= 9'd0;
    end else begin
      if (count_q != 9'h1ff) begin
        count_q <= count_q + 9'd1;
      end
      if (in_window && better) begin
        best_q <= score_q;
        best_index_q <= count_q;
      end
    end
  end

  // Evaluate two cycles after the last score
  logic       closed_q;
  logic       metric_clk;
  logic [7:0] best_level;

  bbrx_log_metric u_best_log (
    .value  ({17'd0, best_q}),
    .metric (best_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_q <= 1'b0;
      eval <= 1'b0;
    end else begin
      closed_q <= closing & ~clear;
      eval <= closed_q & ~clear;
    end
  end

  bbrx_clock_gate u_metric_gate (
    .clk     (clk),
    .enable  (closed_q),
    .scan_en (scan_en),
    .gclk    (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      best_metric <= 8'd0;
    end else begin
      best_found <= best_q != 15'd0;
      best_metric <= best_level;
    end
  end

  assign best_index = best_index_q;

endmodule
