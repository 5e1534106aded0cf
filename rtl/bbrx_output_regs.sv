// Demapper output registers

module bbrx_output_regs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic        [11:0] in_weight,
  input  logic        [5:0]  in_carrier,
  input  logic               in_last,
  output logic               dm_valid,
  output logic signed [15:0] dm_i,
  output logic signed [15:0] dm_q,
  output logic        [11:0] dm_weight,
  output logic        [5:0]  dm_carrier,
  output logic               dm_last
);

  logic data_gclk;

  // Hold the data ports between outputs
  bbrx_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dm_i <= '0;
      dm_q <= '0;
      dm_weight <= '0;
      dm_carrier <= '0;
      dm_last <= 1'b0;
    end else begin
      dm_i <= in_i;
      dm_q <= in_q;
      dm_weight <= in_weight;
      dm_carrier <= in_carrier;
      dm_last <= in_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
    end else begin
      dm_valid <= load;
    end
  end

endmodule
