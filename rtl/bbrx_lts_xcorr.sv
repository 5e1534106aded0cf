// Long-training cross-correlator

module bbrx_lts_xcorr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,

  output logic        out_valid,
  output logic [14:0] magnitude
);

  // Signs of the time-domain long training symbol, bit m for sample m
  localparam logic [63:0] SIGN_REAL = 64'h862467d937cc48c2;
  localparam logic [63:0] SIGN_IMAG = 64'h3084fc1e0f81bde6;

  localparam int TAPS = 64;
  localparam int GROUPS = 8;
  localparam int GROUP_TAPS = TAPS / GROUPS;

  // Narrow to 8 bits
  function automatic logic signed [7:0] narrow(input logic [13:0] value);
    logic signed [8:0] rounded;
    rounded = 9'((15'(signed'(value)) + 15'sd32) >>> 6);
    if (rounded > 9'sd127) begin
      narrow = 8'sd127;
    end else begin
      narrow = rounded[7:0];
    end
  endfunction

  // Keep the last 64 samples, newest at 0
  logic              line_clk;
  logic signed [7:0] line_i [TAPS];
  logic signed [7:0] line_q [TAPS];

  bbrx_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end else begin
      line_i[0] <= narrow(in_i);
      line_q[0] <= narrow(in_q);
      for (int k = 1; k < TAPS; k++) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
    end
  end

  // Time the three stages
  logic group_strobe_q;
  logic total_strobe_q;
  logic magnitude_strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_strobe_q <= 1'b0;
      total_strobe_q <= 1'b0;
      magnitude_strobe_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      group_strobe_q <= in_valid;
      total_strobe_q <= group_strobe_q;
      magnitude_strobe_q <= total_strobe_q;
      out_valid <= magnitude_strobe_q;
    end
  end

  // Sum groups of eight taps, tap m against the sample 63 - m places back
  logic               group_clk;
  logic signed [12:0] group_real [GROUPS];
  logic signed [12:0] group_imag [GROUPS];
  logic signed [12:0] group_real_q [GROUPS];
  logic signed [12:0] group_imag_q [GROUPS];

  logic signed [12:0] term_real [GROUPS][2*GROUP_TAPS];
  logic signed [12:0] term_imag [GROUPS][2*GROUP_TAPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int n = 0; n < GROUP_TAPS; n++) begin
        automatic int m = g * GROUP_TAPS + n;
        automatic logic signed [12:0] sample_real = 13'(line_i[TAPS-1-m]);
        automatic logic signed [12:0] sample_imag = 13'(line_q[TAPS-1-m]);
        term_real[g][2*n] = SIGN_REAL[m] ? -sample_real : sample_real;
        term_real[g][2*n+1] = SIGN_IMAG[m] ? -sample_imag : sample_imag;
        term_imag[g][2*n] = SIGN_REAL[m] ? -sample_imag : sample_imag;
        term_imag[g][2*n+1] = SIGN_IMAG[m] ? sample_real : -sample_real;
      end

      // Add in a balanced tree
      for (int width = GROUP_TAPS; width >= 1; width = width / 2) begin
        for (int k = 0; k < width; k++) begin
          term_real[g][k] = term_real[g][2*k] + term_real[g][2*k+1];
          term_imag[g][k] = term_imag[g][2*k] + term_imag[g][2*k+1];
        end
      end
      group_real[g] = term_real[g][0];
      group_imag[g] = term_imag[g][0];
    end
  end

  bbrx_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (group_strobe_q),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_real_q[g] <= '0;
        group_imag_q[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_real_q[g] <= group_real[g];
        group_imag_q[g] <= group_imag[g];
      end
    end
  end

  // Sum the groups and keep the magnitudes of both parts
  logic               total_clk;
  logic signed [15:0] total_real;
  logic signed [15:0] total_imag;
  logic signed [15:0] partial_real [GROUPS];
  logic signed [15:0] partial_imag [GROUPS];
  logic [14:0]        abs_real_q;
  logic [14:0]        abs_imag_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_real[g] = 16'(group_real_q[g]);
      partial_imag[g] = 16'(group_imag_q[g]);
    end
    for (int width = GROUPS / 2; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        partial_real[k] = partial_real[2*k] + partial_real[2*k+1];
        partial_imag[k] = partial_imag[2*k] + partial_imag[2*k+1];
      end
    end
    total_real = partial_real[0];
    total_imag = partial_imag[0];
  end

  bbrx_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (total_strobe_q),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  // The sums lie within +-16384, so their magnitudes fit 15 bits
  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_real_q <= '0;
      abs_imag_q <= '0;
    end else begin
      abs_real_q <= total_real[15] ? 15'(-total_real) : total_real[14:0];
      abs_imag_q <= total_imag[15] ? 15'(-total_imag) : total_imag[14:0];
    end
  end

  // Approximate the magnitude
  logic        magnitude_clk;
  logic [14:0] larger;
  logic [14:0] smaller;

  assign larger = (abs_real_q > abs_imag_q) ? abs_real_q : abs_imag_q;
  assign smaller = (abs_real_q > abs_imag_q) ? abs_imag_q : abs_real_q;

  bbrx_clock_gate u_magnitude_gate (
    .clk     (clk),
    .enable  (magnitude_strobe_q),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= 15'd0;
    end else begin
      magnitude <= larger + (smaller >> 1);
    end
  end

endmodule
