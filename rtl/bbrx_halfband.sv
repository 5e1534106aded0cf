// Halfband decimator, polyphase

module bbrx_halfband (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  output logic        out_valid,
  output logic [13:0] out_i,
  output logic [13:0] out_q
);

  logic             odd_q;
  logic             odd_strobe_q;
  logic             final_q;
  logic             out_valid_q;
  logic             even_load;
  logic             odd_load;
  logic [1:0][11:0] sample;
  logic [1:0][13:0] result;
  logic [1:0][13:0] result_q;
  logic             even_clk;
  logic             odd_clk;
  logic             result_clk;

  assign sample = {in_q, in_i};

  // Number the samples from reset, j = 0 is even
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q <= 1'b0;
    end else if (in_valid) begin
      odd_q <= ~odd_q;
    end
  end

  assign even_load = in_valid & ~odd_q;
  assign odd_load  = in_valid & odd_q;

  // Time the odd sample to its output at a+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_strobe_q <= 1'b0;
      final_q      <= 1'b0;
      out_valid_q  <= 1'b0;
    end else begin
      odd_strobe_q <= odd_load;
      final_q      <= odd_strobe_q;
      out_valid_q  <= final_q;
    end
  end

  bbrx_clock_gate u_even_gate (
    .clk     (clk),
    .enable  (even_load),
    .scan_en (scan_en),
    .gclk    (even_clk)
  );

  bbrx_clock_gate u_odd_gate (
    .clk     (clk),
    .enable  (odd_load),
    .scan_en (scan_en),
    .gclk    (odd_clk)
  );

  bbrx_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (final_q),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [4:0][11:0]   odd_line_q;
    logic [1:0][11:0]   even_line_q;
    logic signed [12:0] pair_outer;
    logic signed [12:0] pair_inner;
    logic signed [17:0] tap_edge;
    logic signed [17:0] tap_outer;
    logic signed [21:0] tap_inner;
    logic signed [21:0] tap_center;
    logic signed [17:0] partial_a;
    logic signed [21:0] partial_b;
    logic signed [17:0] partial_a_q;
    logic signed [21:0] partial_b_q;
    logic signed [21:0] tap_new;
    logic signed [14:0] scaled;

    // Keep y(j-2) to y(j-10) of the odd phase, newest in entry 0
    always_ff @(posedge odd_clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_line_q <= '0;
      end else begin
        odd_line_q <= {odd_line_q[3:0], sample[part]};
      end
    end

    // Sum every tap but the newest on the even sample before it
    // On even sample j-1 the lines hold y(j-2) to y(j-10) and y(j-3), y(j-5), and none
    // of them changes before the odd sample j, so only 3 y(j) is left for the output.
    assign pair_outer = $signed({odd_line_q[0][11], odd_line_q[0]}) + $signed({odd_line_q[3][11], odd_line_q[3]});
    assign pair_inner = $signed({odd_line_q[1][11], odd_line_q[1]}) + $signed({odd_line_q[2][11], odd_line_q[2]});

    // Multiply by 3, -25, 150 and 256 by shift and add
    assign tap_edge   = (18'($signed(odd_line_q[4])) <<< 1) + 18'($signed(odd_line_q[4]));
    assign tap_outer  = (18'(pair_outer) <<< 4) + (18'(pair_outer) <<< 3) + 18'(pair_outer);
    assign tap_inner  = (22'(pair_inner) <<< 7) + (22'(pair_inner) <<< 4) + (22'(pair_inner) <<< 2) + (22'(pair_inner) <<< 1);
    assign tap_center = 22'($signed(even_line_q[1])) <<< 8;

    // Fold in 64 for the rounding of the final shift by 7
    assign partial_a = tap_edge - tap_outer;
    assign partial_b = tap_inner + tap_center + 22'sd64;

    always_ff @(posedge even_clk or negedge rst_n) begin
      if (!rst_n) begin
        even_line_q <= '0;
        partial_a_q <= '0;
        partial_b_q <= '0;
      end else begin
        even_line_q <= {even_line_q[0], sample[part]};
        partial_a_q <= partial_a;
        partial_b_q <= partial_b;
      end
    end

    // Add the newest tap in a+3, while the input still holds y(j)
    assign tap_new = (22'($signed(sample[part])) <<< 1) + 22'($signed(sample[part]));
    assign scaled  = 15'((22'(partial_a_q) + partial_b_q + tap_new) >>> 7);

    assign result[part] = (scaled[14] == scaled[13]) ? scaled[13:0] : {scaled[14], {13{~scaled[14]}}};
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else begin
      result_q <= result;
    end
  end

  assign out_valid = out_valid_q;
  assign out_i     = result_q[0];
  assign out_q     = result_q[1];

endmodule
