// DC removal

module bbrx_dc_removal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [3:0]  dc_shift,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  logic [1:0][11:0] sample;
  logic [1:0][11:0] result;
  logic [1:0][11:0] result_q;
  logic [1:0][27:0] acc_q;
  logic             bypass;
  logic             bypass_q;
  logic             out_valid_q;
  logic             result_clk;
  logic             acc_clk;

  assign sample = {in_q, in_i};
  assign bypass = (dc_shift == 4'd0);

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [28:0] scaled;
    logic [27:0] shifted;
    logic        round_bit;
    logic        in_range;
    logic        at_top;
    logic [12:0] wide_sample;
    logic [12:0] difference;
    logic [12:0] limited;
    logic [12:0] raw;

    // Shift the accumulator, keeping the bit below the point for rounding
    assign scaled    = 29'($signed({acc_q[part], 1'b0}) >>> dc_shift);
    assign shifted   = scaled[28:1];
    assign round_bit = scaled[0];

    // Find where the rounded mean saturates
    assign in_range = (&shifted[27:11]) | ~(|shifted[27:11]);
    assign at_top   = (shifted[11:0] == 12'h7ff) & round_bit;

    // Subtract the rounded mean with one adder, x + ~m + ~round = x - m - round
    assign wide_sample = {sample[part][11], sample[part]};
    assign difference  = wide_sample + ~{shifted[11], shifted[11:0]} + {12'b0, ~round_bit};
    assign limited     = shifted[27] ? wide_sample + 13'd2048 : wide_sample - 13'd2047;
    assign raw         = (in_range & ~at_top) ? difference : limited;

    // Saturate the output, or pass the input for dc_shift 0
    always_comb begin
      if (bypass) begin
        result[part] = sample[part];
      end else if (raw[12] != raw[11]) begin
        result[part] = {raw[12], {11{~raw[12]}}};
      end else begin
        result[part] = raw[11:0];
      end
    end

    // Accumulate the output, or hold the accumulator at 0 for dc_shift 0
    // The mean saturates before the sum can leave +-2^26 + 2^11, so it needs no saturation.
    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_q[part] <= '0;
      end else if (bypass_q) begin
        acc_q[part] <= '0;
      end else begin
        acc_q[part] <= acc_q[part] + {{16{result_q[part][11]}}, result_q[part]};
      end
    end
  end

  // Register the output
  bbrx_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
      bypass_q <= 1'b0;
    end else begin
      result_q <= result;
      bypass_q <= bypass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= in_valid;
    end
  end

  bbrx_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (out_valid_q),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  assign out_valid = out_valid_q;
  assign out_i     = result_q[0];
  assign out_q     = result_q[1];

endmodule
