// Replay derotator

module bbrx_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        phase_start,
  input  logic [16:0] index,
  input  logic [15:0] step,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  input  logic [3:0]  in_tag,

  output logic        out_valid,
  output logic [13:0] out_i,
  output logic [13:0] out_q,
  output logic [3:0]  out_tag
);

  localparam int LAST_TURN = 13;

  // Rotation angles in 2 pi / 2^16
  function automatic logic signed [17:0] angle_of(input logic [3:0] turn);
    case (turn)
      4'd0:    angle_of = 18'sd8192;
      4'd1:    angle_of = 18'sd4836;
      4'd2:    angle_of = 18'sd2555;
      4'd3:    angle_of = 18'sd1297;
      4'd4:    angle_of = 18'sd651;
      4'd5:    angle_of = 18'sd326;
      4'd6:    angle_of = 18'sd163;
      4'd7:    angle_of = 18'sd81;
      4'd8:    angle_of = 18'sd41;
      4'd9:    angle_of = 18'sd20;
      4'd10:   angle_of = 18'sd10;
      4'd11:   angle_of = 18'sd5;
      4'd12:   angle_of = 18'sd3;
      4'd13:   angle_of = 18'sd1;
      4'd14:   angle_of = 18'sd1;
      default: angle_of = 18'sd0;
    endcase
  endfunction

  // Time the stages from the phase start
  logic       product_clk;
  logic       angle_clk;
  logic       angle_ready_q;
  logic       load_q;
  logic [3:0] turn_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_ready_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      angle_ready_q <= phase_start;
      load_q <= angle_ready_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= 4'd0;
    end else if (load_q) begin
      turn_q <= 4'd1;
    end else if (turn_q == 4'd15) begin
      turn_q <= 4'd0;
    end else if (turn_q != 4'd0) begin
      turn_q <= turn_q + 4'd1;
    end
  end

  // Multiply the step by the index in two parts, negated
  logic [19:0] negative_step;
  logic [19:0] product_low;
  logic [10:0] product_high;
  logic [19:0] product_low_q;
  logic [10:0] product_high_q;
  logic [19:0] rotation_sum;
  logic [15:0] rotation;
  logic [15:0] rotation_q;
  logic        turn_plus_q;
  logic        turn_minus_q;

  assign negative_step = 20'd0 - {{4{step[15]}}, step};
  assign product_low = negative_step * {11'd0, index[8:0]};
  assign product_high = negative_step[10:0] * {3'd0, index[16:9]};

  bbrx_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (phase_start),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low_q <= 20'd0;
      product_high_q <= 11'd0;
    end else begin
      product_low_q <= product_low;
      product_high_q <= product_high;
    end
  end

  // Adding 15 before the shift turns the floor of step * index into the floor of its negation
  assign rotation_sum = product_low_q + {product_high_q, 9'd0} + 20'd15;

  bbrx_clock_gate u_angle_gate (
    .clk     (clk),
    .enable  (angle_ready_q),
    .scan_en (scan_en),
    .gclk    (angle_clk)
  );

  // Decide the quarter turn a cycle early. Above 16384 it takes j, below -16384 it takes -j, and either flips bit 14.
  logic turn_plus;
  logic turn_minus;

  assign rotation = 16'(rotation_sum >> 4);
  assign turn_plus = !rotation[15] && rotation[14] && (rotation[13:0] != 14'd0);
  assign turn_minus = rotation[15] && !rotation[14];

  always_ff @(posedge angle_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_q <= 16'd0;
      turn_plus_q <= 1'b0;
      turn_minus_q <= 1'b0;
    end else begin
      rotation_q <= {rotation[15], rotation[14] ^ (turn_plus | turn_minus), rotation[13:0]};
      turn_plus_q <= turn_plus;
      turn_minus_q <= turn_minus;
    end
  end

  // Turn by a quarter, then by the first micro-rotation
  logic signed [17:0] start_angle;
  logic signed [17:0] quarter_x;
  logic signed [17:0] quarter_y;
  logic signed [17:0] first_x;
  logic signed [17:0] first_y;
  logic signed [17:0] first_angle;
  logic signed [17:0] sample_i;
  logic signed [17:0] sample_q;

  assign start_angle = {{2{rotation_q[15]}}, rotation_q};
  assign sample_i = {{4{in_i[13]}}, in_i};
  assign sample_q = {{4{in_q[13]}}, in_q};

  always_comb begin
    if (turn_plus_q) begin
      quarter_x = -(sample_q <<< 2);
      quarter_y = sample_i <<< 2;
    end else if (turn_minus_q) begin
      quarter_x = sample_q <<< 2;
      quarter_y = -(sample_i <<< 2);
    end else begin
      quarter_x = sample_i <<< 2;
      quarter_y = sample_q <<< 2;
    end

    if (!start_angle[17]) begin
      first_x = quarter_x - quarter_y;
      first_y = quarter_y + quarter_x;
      first_angle = start_angle - angle_of(4'd0);
    end else begin
      first_x = quarter_x + quarter_y;
      first_y = quarter_y - quarter_x;
      first_angle = start_angle + angle_of(4'd0);
    end
  end

  // Run micro-rotations 1 to 13, one a cycle
  logic               rotate_clk;
  logic               rotating;
  logic signed [17:0] x_q;
  logic signed [17:0] y_q;
  logic signed [17:0] angle_q;
  logic signed [17:0] next_x;
  logic signed [17:0] next_y;
  logic signed [17:0] next_angle;
  logic [3:0]         tag_q;

  assign rotating = (turn_q != 4'd0) && (turn_q <= 4'(LAST_TURN));

  always_comb begin
    if (!angle_q[17]) begin
      next_x = x_q - (y_q >>> turn_q);
      next_y = y_q + (x_q >>> turn_q);
      next_angle = angle_q - angle_of(turn_q);
    end else begin
      next_x = x_q + (y_q >>> turn_q);
      next_y = y_q - (x_q >>> turn_q);
      next_angle = angle_q + angle_of(turn_q);
    end
  end

  bbrx_clock_gate u_rotate_gate (
    .clk     (clk),
    .enable  (load_q | rotating),
    .scan_en (scan_en),
    .gclk    (rotate_clk)
  );

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
      y_q <= '0;
      angle_q <= '0;
      tag_q <= 4'd0;
    end else if (load_q) begin
      x_q <= first_x;
      y_q <= first_y;
      angle_q <= first_angle;
      tag_q <= in_tag;
    end else begin
      x_q <= next_x;
      y_q <= next_y;
      angle_q <= next_angle;
    end
  end

  // Correct the gain by 19898 = 311 * 64 - 6, in two cycles
  logic               scale_clk;
  logic signed [26:0] scale_x_q;
  logic signed [26:0] scale_y_q;
  logic signed [33:0] product_x;
  logic signed [33:0] product_y;

  bbrx_clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (turn_q == 4'd14),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_x_q <= '0;
      scale_y_q <= '0;
    end else begin
      scale_x_q <= (27'(x_q) <<< 8) + (27'(x_q) <<< 6) - (27'(x_q) <<< 3) - 27'(x_q);
      scale_y_q <= (27'(y_q) <<< 8) + (27'(y_q) <<< 6) - (27'(y_q) <<< 3) - 27'(y_q);
    end
  end

  assign product_x = (34'(scale_x_q) <<< 6) - (34'(x_q) <<< 2) - (34'(x_q) <<< 1) + 34'sd65536;
  assign product_y = (34'(scale_y_q) <<< 6) - (34'(y_q) <<< 2) - (34'(y_q) <<< 1) + 34'sd65536;

  function automatic logic [13:0] saturate14(input logic signed [33:0] value);
    logic signed [16:0] shifted;
    shifted = 17'(value >>> 17);
    if (shifted > 17'sd8191) begin
      saturate14 = 14'h1fff;
    end else if (shifted < -17'sd8192) begin
      saturate14 = 14'h2000;
    end else begin
      saturate14 = shifted[13:0];
    end
  endfunction

  // Load the derotated sample
  logic output_clk;

  bbrx_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (turn_q == 4'd15),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= 14'd0;
      out_q <= 14'd0;
      out_tag <= 4'd0;
    end else begin
      out_i <= saturate14(product_x);
      out_q <= saturate14(product_y);
      out_tag <= tag_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= turn_q == 4'd15;
    end
  end

endmodule
