// Carrier-offset estimator

module bbrx_cfo_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        arm,
  input  logic        fresh,
  input  logic [25:0] corr_re0,
  input  logic [25:0] corr_im0,
  input  logic [25:0] corr_re1,
  input  logic [25:0] corr_im1,

  output logic        step_load,
  output logic [15:0] theta
);

  // Phases 4 to 12 are the single turns of the same number
  localparam logic [3:0] PHASE_IDLE   = 4'd0;
  localparam logic [3:0] PHASE_LENGTH = 4'd1;
  localparam logic [3:0] PHASE_SCALE  = 4'd2;
  localparam logic [3:0] PHASE_PAIR01 = 4'd3;
  localparam logic [3:0] PHASE_PAIR23 = 4'd15;
  localparam logic [3:0] PHASE_FIRST  = 4'd4;
  localparam logic [3:0] PHASE_TAIL   = 4'd13;

  // Rotation angles in 2 pi / 2^16
  function automatic logic [15:0] angle_of(input logic [3:0] turn);
    case (turn)
      4'd0:    angle_of = 16'd8192;
      4'd1:    angle_of = 16'd4836;
      4'd2:    angle_of = 16'd2555;
      4'd3:    angle_of = 16'd1297;
      4'd4:    angle_of = 16'd651;
      4'd5:    angle_of = 16'd326;
      4'd6:    angle_of = 16'd163;
      4'd7:    angle_of = 16'd81;
      4'd8:    angle_of = 16'd41;
      4'd9:    angle_of = 16'd20;
      4'd10:   angle_of = 16'd10;
      4'd11:   angle_of = 16'd5;
      4'd12:   angle_of = 16'd3;
      4'd13:   angle_of = 16'd1;
      4'd14:   angle_of = 16'd1;
      default: angle_of = 16'd0;
    endcase
  endfunction

  // One vectoring micro-rotation, packed as {x, y, z}
  function automatic logic [51:0] vector_turn(
    input logic signed [17:0] x,
    input logic signed [17:0] y,
    input logic [15:0]        z,
    input logic [3:0]         turn
  );
    logic signed [17:0] x_shift;
    logic signed [17:0] y_shift;
    x_shift = x >>> turn;
    y_shift = y >>> turn;
    if (!y[17]) begin
      vector_turn = {x + y_shift, y - x_shift, z + angle_of(turn)};
    end else begin
      vector_turn = {x - y_shift, y + x_shift, z - angle_of(turn)};
    end
  endfunction

  // Take S = C0 + C1 at the 80th sample after the decision
  logic        armed_q;
  logic        capture;
  logic        count_clk;
  logic [6:0]  sample_count_q;
  logic        sum_clk;
  logic [26:0] sum_re_q;
  logic [26:0] sum_im_q;
  logic [3:0]  phase_q;

  assign capture = armed_q & fresh & ~arm & (sample_count_q == 7'd79);

  bbrx_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (arm | fresh),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count_q <= 7'd0;
    end else if (arm) begin
      sample_count_q <= 7'd0;
    end else if (sample_count_q != 7'd79) begin
      sample_count_q <= sample_count_q + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (arm) begin
      armed_q <= 1'b1;
    end else if (capture) begin
      armed_q <= 1'b0;
    end
  end

  bbrx_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re_q <= '0;
      sum_im_q <= '0;
    end else begin
      sum_re_q <= {corr_re0[25], corr_re0} + {corr_re1[25], corr_re1};
      sum_im_q <= {corr_im0[25], corr_im0} + {corr_im1[25], corr_im1};
    end
  end

  // Cancel a running estimate on a decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 4'd0;
    end else if (arm) begin
      phase_q <= PHASE_IDLE;
    end else if (capture) begin
      phase_q <= PHASE_LENGTH;
    end else if (phase_q == PHASE_PAIR01) begin
      phase_q <= PHASE_PAIR23;
    end else if (phase_q == PHASE_PAIR23) begin
      phase_q <= PHASE_FIRST;
    end else if (phase_q == PHASE_TAIL) begin
      phase_q <= PHASE_IDLE;
    end else if (phase_q != PHASE_IDLE) begin
      phase_q <= phase_q + 4'd1;
    end
  end

  // Set the shift from the bit length of the larger part, up to or down to 14 bits
  logic [26:0] abs_re;
  logic [26:0] abs_im;
  logic [26:0] either;
  logic [4:0]  length;
  logic        length_clk;
  logic [3:0]  shift_q;
  logic        zero_q;

  assign abs_re = sum_re_q[26] ? -sum_re_q : sum_re_q;
  assign abs_im = sum_im_q[26] ? -sum_im_q : sum_im_q;
  assign either = abs_re | abs_im;

  always_comb begin
    length = 5'd0;
    for (int k = 0; k < 27; k++) begin
      if (either[k]) begin
        length = 5'(k + 1);
      end
    end
  end

  bbrx_clock_gate u_length_gate (
    .clk     (clk),
    .enable  (phase_q == PHASE_LENGTH),
    .scan_en (scan_en),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= 4'd0;
      zero_q <= 1'b0;
    end else begin
      shift_q <= (length > 5'd14) ? 4'(length - 5'd14) : 4'(5'd14 - length);
      zero_q <= either == 27'd0;
    end
  end

  // Scale and move into the right half-plane
  logic               scale_up;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;
  logic signed [17:0] start_x;
  logic signed [17:0] start_y;
  logic [15:0]        start_z;

  // Take the direction from the held sum, so that the shift needs no extra register. Both parts fit in 14 signed
  // bits wherever the bit length is below 14, and where they fit with a length of 14 the shift is 0 either way.
  assign scale_up = (sum_re_q[26:13] == {14{sum_re_q[26]}}) && (sum_im_q[26:13] == {14{sum_im_q[26]}});
  assign scaled_re = scale_up ? 18'(sum_re_q << shift_q) : 18'($signed(sum_re_q) >>> shift_q);
  assign scaled_im = scale_up ? 18'(sum_im_q << shift_q) : 18'($signed(sum_im_q) >>> shift_q);

  always_comb begin
    if (scaled_re[17]) begin
      start_x = -scaled_re;
      start_y = -scaled_im;
      start_z = 16'h8000;
    end else begin
      start_x = scaled_re;
      start_y = scaled_im;
      start_z = 16'h0000;
    end
  end

  // Run two fixed pairs of micro-rotations, then one a cycle up to turn 12
  logic               vector_clk;
  logic signed [17:0] x_q;
  logic signed [17:0] y_q;
  logic [15:0]        z_q;
  logic [51:0]        turn0;
  logic [51:0]        first_pair;
  logic [51:0]        turn2;
  logic [51:0]        second_pair;
  logic [51:0]        single;

  assign turn0 = vector_turn(x_q, y_q, z_q, 4'd0);
  assign first_pair = vector_turn(turn0[51:34], turn0[33:16], turn0[15:0], 4'd1);
  assign turn2 = vector_turn(x_q, y_q, z_q, 4'd2);
  assign second_pair = vector_turn(turn2[51:34], turn2[33:16], turn2[15:0], 4'd3);
  assign single = vector_turn(x_q, y_q, z_q, phase_q);

  bbrx_clock_gate u_vector_gate (
    .clk     (clk),
    .enable  ((phase_q != PHASE_IDLE) && (phase_q != PHASE_LENGTH) && (phase_q != PHASE_TAIL)),
    .scan_en (scan_en),
    .gclk    (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
      y_q <= '0;
      z_q <= '0;
    end else if (phase_q == PHASE_SCALE) begin
      x_q <= start_x;
      y_q <= start_y;
      z_q <= start_z;
    end else if (phase_q == PHASE_PAIR01) begin
      {x_q, y_q, z_q} <= first_pair;
    end else if (phase_q == PHASE_PAIR23) begin
      {x_q, y_q, z_q} <= second_pair;
    end else begin
      {x_q, y_q, z_q} <= single;
    end
  end

  // Turns 13 and 14 change only the angle, by one each, and turn 15 adds nothing
  logic               sign13;
  logic signed [17:0] y14;
  logic               sign14;
  logic [15:0]        z14;

  assign sign13 = ~y_q[17];
  assign y14 = sign13 ? y_q - (x_q >>> 13) : y_q + (x_q >>> 13);
  assign sign14 = y14 >= 18'sd0;
  assign z14 = sign13 ? z_q + 16'd1 : z_q - 16'd1;
  assign theta = zero_q ? 16'd0 : (sign14 ? z14 + 16'd1 : z14 - 16'd1);
  assign step_load = phase_q == PHASE_TAIL;

endmodule
