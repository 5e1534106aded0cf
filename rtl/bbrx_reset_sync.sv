// Reset synchronizer

module bbrx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Hand the pin to the scan tester
  // One mux cell drives the reset tree, because a mux built of gates can pulse when its select and an input turn together.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
