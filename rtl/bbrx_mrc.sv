// Maximal-ratio combining

module bbrx_mrc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               cut,
  input  logic        [3:0]  out_shift,
  input  logic        [4:0]  weight_shift,
  input  logic               estimate_valid,
  input  logic        [5:0]  bin,
  input  logic        [63:0] bin_data,
  input  logic        [63:0] estimate,
  output logic               result_valid,
  output logic signed [15:0] result_i,
  output logic signed [15:0] result_q,
  output logic        [11:0] result_weight,
  output logic        [5:0]  result_carrier,
  output logic               result_last
);

  logic               cancel;
  logic        [3:0]  phase;
  logic        [1:0]  lane_number;
  logic               multiply;
  logic signed [15:0] channel;
  logic signed [15:0] received_same;
  logic signed [15:0] received_cross;
  logic        [5:0]  bin_q;

  // Partial products of the three multipliers, each split at bit 8 of the second operand
  logic signed [23:0] real_high;
  logic signed [23:0] real_low;
  logic signed [23:0] imaginary_high;
  logic signed [23:0] imaginary_low;
  logic signed [23:0] weight_high;
  logic signed [23:0] weight_low;
  logic               imaginary_subtract;
  logic signed [33:0] real_product;
  logic signed [33:0] imaginary_product;
  logic signed [33:0] weight_product;
  logic signed [33:0] real_base;
  logic signed [33:0] imaginary_base;
  logic signed [33:0] weight_base;
  logic signed [33:0] real_sum;
  logic signed [33:0] imaginary_sum;
  logic signed [33:0] weight_sum;
  logic signed [33:0] real_rounded;
  logic signed [33:0] imaginary_rounded;
  logic signed [33:0] weight_rounded;
  logic               product_gclk;
  logic               sum_gclk;
  logic               bin_gclk;

  function automatic logic signed [15:0] lane(input logic [63:0] word, input logic [1:0] number);
    return $signed(word[16*number +: 16]);
  endfunction

  // Round by 2^shift as the shifted value plus the last bit shifted out
  function automatic logic signed [33:0] round_shift(input logic signed [33:0] value, input logic [4:0] shift);
    logic        [31:0] doubled;
    logic signed [33:0] round_bit;
    doubled = {value[30:0], 1'b0};
    round_bit = $signed({33'd0, doubled[shift]});
    return (value >>> shift) + round_bit;
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7fff;
    end else if (value < -34'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  assign cancel = restart | cut;

  // Walk the lanes I0, Q0, I1 and Q1 every second cycle, multiplying H by the same part of Y, by the other part and by itself
  assign lane_number = estimate_valid ? 2'd0 : phase[2:1];
  assign multiply = estimate_valid | (phase == 4'd2) | (phase == 4'd4) | (phase == 4'd6);
  assign channel = lane(estimate, lane_number);
  assign received_same = lane(bin_data, lane_number);
  assign received_cross = lane(bin_data, lane_number ^ 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (cancel) begin
      phase <= '0;
    end else if (estimate_valid) begin
      phase <= 4'd1;
    end else if (phase == 4'd12) begin
      phase <= '0;
    end else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
  end

  bbrx_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (multiply),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      real_high <= '0;
      real_low <= '0;
      imaginary_high <= '0;
      imaginary_low <= '0;
      weight_high <= '0;
      weight_low <= '0;
      imaginary_subtract <= 1'b0;
    end else begin
      real_high <= channel * $signed(received_same[15:8]);
      real_low <= channel * $signed({1'b0, received_same[7:0]});
      imaginary_high <= channel * $signed(received_cross[15:8]);
      imaginary_low <= channel * $signed({1'b0, received_cross[7:0]});
      weight_high <= channel * $signed(channel[15:8]);
      weight_low <= channel * $signed({1'b0, channel[7:0]});
      imaginary_subtract <= lane_number[0];
    end
  end

  // Add the low and then the high partial product of each lane
  assign real_product = phase[0] ? 34'(real_low) : 34'(real_high) <<< 8;
  assign imaginary_product = phase[0] ? 34'(imaginary_low) : 34'(imaginary_high) <<< 8;
  assign weight_product = phase[0] ? 34'(weight_low) : 34'(weight_high) <<< 8;
  assign real_base = (phase == 4'd1) ? '0 : real_sum;
  assign imaginary_base = (phase == 4'd1) ? '0 : imaginary_sum;
  assign weight_base = (phase == 4'd1) ? '0 : weight_sum;

  bbrx_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  ((phase >= 4'd1) & (phase <= 4'd8)),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      real_sum <= '0;
      imaginary_sum <= '0;
      weight_sum <= '0;
    end else begin
      real_sum <= real_base + real_product;
      imaginary_sum <= imaginary_subtract ? imaginary_base - imaginary_product : imaginary_base + imaginary_product;
      weight_sum <= weight_base + weight_product;
    end
  end

  // Hold the bin for the output cycle
  bbrx_clock_gate u_bin_gate (
    .clk     (clk),
    .enable  (estimate_valid),
    .scan_en (scan_en),
    .gclk    (bin_gclk)
  );

  always_ff @(posedge bin_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bin_q <= '0;
    end else begin
      bin_q <= bin;
    end
  end

  // Round and saturate in the output cycle itself, so the shifts are those in force when the port registers load
  assign real_rounded = round_shift(real_sum, {1'b0, out_shift});
  assign imaginary_rounded = round_shift(imaginary_sum, {1'b0, out_shift});
  assign weight_rounded = round_shift(weight_sum, weight_shift);
  assign result_i = saturate(real_rounded);
  assign result_q = saturate(imaginary_rounded);
  assign result_weight = (weight_rounded > 34'sd4095) ? 12'hfff : weight_rounded[11:0];

  // A decision in the output cycle still lets this output load
  assign result_valid = phase == 4'd12;
  assign result_carrier = bin_q;
  assign result_last = bin_q == 6'd63;

endmodule
