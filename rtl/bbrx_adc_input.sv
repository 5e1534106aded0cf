// ADC input registers and gap check

module bbrx_adc_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [47:0] adc_data,
  input  logic        adc_valid,

  output logic        accept,
  output logic [11:0] sample_i0,
  output logic [11:0] sample_q0,
  output logic [11:0] sample_i1,
  output logic [11:0] sample_q1,
  output logic [7:0]  overrun_count
);

  logic [47:0] data_q;
  logic        valid_q;
  logic [2:0]  gap_q;
  logic        ready;
  logic        drop;
  logic [7:0]  overrun_q;
  logic        overrun_clk;

  // Register the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
    end else begin
      data_q  <= adc_data;
      valid_q <= adc_valid;
    end
  end

  // Accept a valid at least 8 cycles after the last accepted one
  assign ready  = (gap_q == 3'd0);
  assign accept = valid_q & ready;
  assign drop   = valid_q & ~ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= 3'd0;
    end else if (accept) begin
      gap_q <= 3'd7;
    end else if (!ready) begin
      gap_q <= gap_q - 3'd1;
    end
  end

  // Count dropped valids, saturating
  bbrx_clock_gate u_overrun_gate (
    .clk     (clk),
    .enable  (drop),
    .scan_en (scan_en),
    .gclk    (overrun_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= '0;
    end else if (overrun_q != 8'hff) begin
      overrun_q <= overrun_q + 8'd1;
    end
  end

  assign sample_i0     = data_q[11:0];
  assign sample_q0     = data_q[23:12];
  assign sample_i1     = data_q[35:24];
  assign sample_q1     = data_q[47:36];
  assign overrun_count = overrun_q;

endmodule
