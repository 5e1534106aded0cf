// FFT twiddle multiplier

module bbrx_fft_twiddle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cancel,
  input  logic               first_lookup,
  input  logic        [5:0]  first_element,
  input  logic               second_lookup,
  input  logic        [3:0]  second_element,
  input  logic               first_valid,
  input  logic signed [15:0] first_re,
  input  logic signed [15:0] first_im,
  input  logic        [5:0]  first_index,
  input  logic               first_antenna,
  input  logic               second_valid,
  input  logic signed [15:0] second_re,
  input  logic signed [15:0] second_im,
  input  logic        [5:0]  second_index,
  input  logic               second_antenna,
  output logic               first_out_valid,
  output logic               second_out_valid,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic        [5:0]  out_index,
  output logic               out_antenna
);

  // One multiplier serves both stage pairs, which use it four cycles apart within each 8-cycle slot.

  logic               lookup;
  logic               multiply;
  logic               product_valid;
  logic        [5:0]  exponent;
  logic        [31:0] table_value;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [15:0] data_re;
  logic signed [15:0] data_im;
  logic        [5:0]  data_index;
  logic               data_antenna;
  logic               lookup_gclk;
  logic               product_gclk;
  logic               result_gclk;

  // Partial products, each a 16 x 8 multiply of one twiddle byte
  logic signed [23:0] rr_high;
  logic signed [23:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ir_high;
  logic signed [23:0] ir_low;
  logic        [5:0]  product_index;
  logic               product_antenna;
  logic               product_first;
  logic               product_second;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;

  // Twiddle exponent n e(G) of one quarter, e = 0, 2, 1, 3
  function automatic logic [5:0] quarter_exponent(input logic [1:0] quarter, input logic [3:0] position);
    case (quarter)
      2'd0: return 6'd0;
      2'd1: return {1'b0, position, 1'b0};
      2'd2: return {2'b00, position};
      default: return {2'b00, position} + {1'b0, position, 1'b0};
    endcase
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  // Look up the twiddle a cycle ahead of its data
  assign lookup = first_lookup | second_lookup;

  always_comb begin
    if (second_lookup) begin
      exponent = quarter_exponent(second_element[3:2], {2'b00, second_element[1:0]}) << 2;
    end else begin
      exponent = quarter_exponent(first_element[5:4], first_element[3:0]);
    end
  end

  bbrx_fft_twiddle_table u_table (
    .exponent (exponent),
    .twiddle  (table_value)
  );

  bbrx_clock_gate u_lookup_gate (
    .clk     (clk),
    .enable  (lookup),
    .scan_en (scan_en),
    .gclk    (lookup_gclk)
  );

  always_ff @(posedge lookup_gclk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_re <= '0;
      twiddle_im <= '0;
    end else begin
      twiddle_re <= table_value[31:16];
      twiddle_im <= table_value[15:0];
    end
  end

  // Multiply by the bytes of the twiddle
  assign multiply = first_valid | second_valid;
  assign data_re = second_valid ? second_re : first_re;
  assign data_im = second_valid ? second_im : first_im;
  assign data_index = second_valid ? second_index : first_index;
  assign data_antenna = second_valid ? second_antenna : first_antenna;

  bbrx_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (multiply),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rr_high <= '0;
      rr_low <= '0;
      ii_high <= '0;
      ii_low <= '0;
      ri_high <= '0;
      ri_low <= '0;
      ir_high <= '0;
      ir_low <= '0;
      product_index <= '0;
      product_antenna <= 1'b0;
    end else begin
      rr_high <= data_re * $signed(twiddle_re[15:8]);
      rr_low <= data_re * $signed({1'b0, twiddle_re[7:0]});
      ii_high <= data_im * $signed(twiddle_im[15:8]);
      ii_low <= data_im * $signed({1'b0, twiddle_im[7:0]});
      ri_high <= data_re * $signed(twiddle_im[15:8]);
      ri_low <= data_re * $signed({1'b0, twiddle_im[7:0]});
      ir_high <= data_im * $signed(twiddle_re[15:8]);
      ir_low <= data_im * $signed({1'b0, twiddle_re[7:0]});
      product_index <= data_index;
      product_antenna <= data_antenna;
    end
  end

  // Sum the partial products, round by 2^14 and saturate
  assign sum_re = (33'(rr_high) <<< 8) + 33'(rr_low) - (33'(ii_high) <<< 8) - 33'(ii_low) + 33'sd8192;
  assign sum_im = (33'(ri_high) <<< 8) + 33'(ri_low) + (33'(ir_high) <<< 8) + 33'(ir_low) + 33'sd8192;
  assign scaled_re = 19'(sum_re >>> 14);
  assign scaled_im = 19'(sum_im >>> 14);
  assign product_valid = product_first | product_second;

  bbrx_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
      out_index <= '0;
      out_antenna <= 1'b0;
    end else begin
      out_re <= saturate(scaled_re);
      out_im <= saturate(scaled_im);
      out_index <= product_index;
      out_antenna <= product_antenna;
    end
  end

  // Pass the strobes of the two stage pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product_second <= 1'b0;
      first_out_valid <= 1'b0;
      second_out_valid <= 1'b0;
    end else begin
      product_first <= first_valid & ~cancel;
      product_second <= second_valid & ~cancel;
      first_out_valid <= product_first & ~cancel;
      second_out_valid <= product_second & ~cancel;

      // Check that the pairs never ask in the same cycle, which slots 8 or more cycles apart guarantee
      assert (!(first_valid === 1'b1 && second_valid === 1'b1));
      assert (!(first_lookup === 1'b1 && second_lookup === 1'b1));
    end
  end

endmodule
