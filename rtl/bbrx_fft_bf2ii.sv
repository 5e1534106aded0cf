// FFT butterfly, second kind

module bbrx_fft_bf2ii #(
  parameter int SLOTS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cancel,
  input  logic               in_valid,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic        [5:0]  in_index,
  input  logic               in_antenna,
  output logic               out_valid,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic        [5:0]  out_index,
  output logic               out_antenna
);

  localparam int SPAN = SLOTS / 2;
  localparam int SPAN_BIT = $clog2(SPAN);

  logic               gclk;
  logic signed [15:0] line_re [SLOTS];
  logic signed [15:0] line_im [SLOTS];
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic               combine;
  logic               rotate;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [15:0] feed_re;
  logic signed [15:0] feed_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  function automatic logic signed [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [15:0] carry;
    carry = $signed({15'd0, a[0] | b[0]});
    return (a >>> 1) + (b >>> 1) + carry;
  endfunction

  // Saturate the difference, the only result that can pass 32767 (32767 less -32768)
  function automatic logic signed [15:0] half_difference(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] carry;
    logic signed [16:0] difference;
    carry = $signed({16'd0, a[0] & ~b[0]});
    difference = 17'(a >>> 1) - 17'(b >>> 1) + carry;
    return (difference > 17'sd32767) ? 16'sh7fff : difference[15:0];
  endfunction

  // Gate the stage on its slot strobe
  bbrx_clock_gate u_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Fold the -j of the last quarter into the butterfly by swapping the parts and trading the imaginary add and subtract
  assign head_re = line_re[SLOTS-1];
  assign head_im = line_im[SLOTS-1];
  assign combine = in_index[SPAN_BIT];
  assign rotate = in_index[SPAN_BIT] & in_index[SPAN_BIT+1];
  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;

  // Select pass or butterfly
  always_comb begin
    if (!combine) begin
      result_re = head_re;
      result_im = head_im;
      feed_re = in_re;
      feed_im = in_im;
    end else if (rotate) begin
      result_re = half_sum(head_re, operand_re);
      result_im = half_difference(head_im, operand_im);
      feed_re = half_difference(head_re, operand_re);
      feed_im = half_sum(head_im, operand_im);
    end else begin
      result_re = half_sum(head_re, operand_re);
      result_im = half_sum(head_im, operand_im);
      feed_re = half_difference(head_re, operand_re);
      feed_im = half_difference(head_im, operand_im);
    end
  end

  // Shift the delay line and load the output
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        line_re[slot] <= '0;
        line_im[slot] <= '0;
      end
      out_re <= '0;
      out_im <= '0;
      out_index <= '0;
      out_antenna <= 1'b0;
    end else begin
      line_re[0] <= feed_re;
      line_im[0] <= feed_im;
      for (int slot = 1; slot < SLOTS; slot++) begin
        line_re[slot] <= line_re[slot-1];
        line_im[slot] <= line_im[slot-1];
      end
      out_re <= result_re;
      out_im <= result_im;
      out_index <= in_index - 6'(SPAN);
      out_antenna <= in_antenna;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & ~cancel;
    end
  end

endmodule
