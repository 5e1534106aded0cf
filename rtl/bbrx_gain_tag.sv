// Gain tag of the decimated sample

module bbrx_gain_tag (
  input  logic        clk,
  input  logic        rst_n,
  // Unused: the tag register runs free on the held sample and needs no gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [13:0] in_i,
  input  logic [13:0] in_q,

  output logic [3:0]  tag
);

  logic [13:0] abs_i;
  logic [13:0] abs_q;
  logic [13:0] either;
  logic [3:0]  length;
  logic [3:0]  tag_q;

  // Take the magnitudes, -8192 becomes 8192
  assign abs_i = in_i[13] ? 14'(-in_i) : in_i;
  assign abs_q = in_q[13] ? 14'(-in_q) : in_q;

  // Find the bit length of the larger magnitude, which is that of their OR
  assign either = abs_i | abs_q;

  always_comb begin
    length = 4'd0;
    for (int position = 0; position < 14; position++) begin
      if (either[position]) begin
        length = 4'(position + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q <= length;
    end
  end

  assign tag = tag_q;

endmodule
