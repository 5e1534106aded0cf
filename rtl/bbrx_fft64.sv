// 64-point FFT, two antennas interleaved

module bbrx_fft64 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               cut,
  input  logic               in_valid,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic        [5:0]  out_index,
  output logic               out_antenna
);

  logic               cancel;
  logic               count_gclk;
  logic        [6:0]  slot_count;

  logic               stage1_valid;
  logic signed [15:0] stage1_re;
  logic signed [15:0] stage1_im;
  logic        [5:0]  stage1_index;
  logic               stage1_antenna;
  logic               stage2_valid;
  logic signed [15:0] stage2_re;
  logic signed [15:0] stage2_im;
  logic        [5:0]  stage2_index;
  logic               stage2_antenna;
  logic               stage3_valid;
  logic signed [15:0] stage3_re;
  logic signed [15:0] stage3_im;
  logic        [5:0]  stage3_index;
  logic               stage3_antenna;
  logic               stage4_valid;
  logic signed [15:0] stage4_re;
  logic signed [15:0] stage4_im;
  logic        [5:0]  stage4_index;
  logic               stage4_antenna;
  logic               stage5_valid;
  logic signed [15:0] stage5_re;
  logic signed [15:0] stage5_im;
  logic        [5:0]  stage5_index;
  logic               stage5_antenna;

  logic               rotated1_valid;
  logic               rotated2_valid;
  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;
  logic        [5:0]  rotated_index;
  logic               rotated_antenna;
  logic        [5:0]  first_element;
  logic        [3:0]  second_element;

  assign cancel = restart | cut;

  // Count slots: bit 0 is the antenna, the rest the sample of the frame
  bbrx_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (in_valid | cancel),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (cancel) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 7'd1;
    end
  end

  // Stage pair on blocks of 64
  bbrx_fft_bf2i #(.SLOTS(64)) u_stage1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cancel      (cancel),
    .in_valid    (in_valid),
    .in_re       (in_re),
    .in_im       (in_im),
    .in_index    (slot_count[6:1]),
    .in_antenna  (slot_count[0]),
    .out_valid   (stage1_valid),
    .out_re      (stage1_re),
    .out_im      (stage1_im),
    .out_index   (stage1_index),
    .out_antenna (stage1_antenna)
  );

  bbrx_fft_bf2ii #(.SLOTS(32)) u_stage2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cancel      (cancel),
    .in_valid    (stage1_valid),
    .in_re       (stage1_re),
    .in_im       (stage1_im),
    .in_index    (stage1_index),
    .in_antenna  (stage1_antenna),
    .out_valid   (stage2_valid),
    .out_re      (stage2_re),
    .out_im      (stage2_im),
    .out_index   (stage2_index),
    .out_antenna (stage2_antenna)
  );

  // Twiddles for both stage pairs, looked up from the element leaving the butterfly ahead
  assign first_element = stage1_index - 6'd16;
  assign second_element = stage3_index[3:0] - 4'd4;

  bbrx_fft_twiddle u_twiddle (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cancel           (cancel),
    .first_lookup     (stage1_valid),
    .first_element    (first_element),
    .second_lookup    (stage3_valid),
    .second_element   (second_element),
    .first_valid      (stage2_valid),
    .first_re         (stage2_re),
    .first_im         (stage2_im),
    .first_index      (stage2_index),
    .first_antenna    (stage2_antenna),
    .second_valid     (stage4_valid),
    .second_re        (stage4_re),
    .second_im        (stage4_im),
    .second_index     (stage4_index),
    .second_antenna   (stage4_antenna),
    .first_out_valid  (rotated1_valid),
    .second_out_valid (rotated2_valid),
    .out_re           (rotated_re),
    .out_im           (rotated_im),
    .out_index        (rotated_index),
    .out_antenna      (rotated_antenna)
  );

  // Stage pair on blocks of 16
  bbrx_fft_bf2i #(.SLOTS(16)) u_stage3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cancel      (cancel),
    .in_valid    (rotated1_valid),
    .in_re       (rotated_re),
    .in_im       (rotated_im),
    .in_index    (rotated_index),
    .in_antenna  (rotated_antenna),
    .out_valid   (stage3_valid),
    .out_re      (stage3_re),
    .out_im      (stage3_im),
    .out_index   (stage3_index),
    .out_antenna (stage3_antenna)
  );

  bbrx_fft_bf2ii #(.SLOTS(8)) u_stage4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cancel      (cancel),
    .in_valid    (stage3_valid),
    .in_re       (stage3_re),
    .in_im       (stage3_im),
    .in_index    (stage3_index),
    .in_antenna  (stage3_antenna),
    .out_valid   (stage4_valid),
    .out_re      (stage4_re),
    .out_im      (stage4_im),
    .out_index   (stage4_index),
    .out_antenna (stage4_antenna)
  );

  // Stage pair on blocks of 4, no twiddle
  bbrx_fft_bf2i #(.SLOTS(4)) u_stage5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cancel      (cancel),
    .in_valid    (rotated2_valid),
    .in_re       (rotated_re),
    .in_im       (rotated_im),
    .in_index    (rotated_index),
    .in_antenna  (rotated_antenna),
    .out_valid   (stage5_valid),
    .out_re      (stage5_re),
    .out_im      (stage5_im),
    .out_index   (stage5_index),
    .out_antenna (stage5_antenna)
  );

  bbrx_fft_bf2ii #(.SLOTS(2)) u_stage6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cancel      (cancel),
    .in_valid    (stage5_valid),
    .in_re       (stage5_re),
    .in_im       (stage5_im),
    .in_index    (stage5_index),
    .in_antenna  (stage5_antenna),
    .out_valid   (out_valid),
    .out_re      (out_re),
    .out_im      (out_im),
    .out_index   (out_index),
    .out_antenna (out_antenna)
  );

endmodule
