// Preamble buffer write packer

module bbrx_write_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  input  logic [3:0]  tag,

  output logic [8:0]  live_pos,
  output logic        wr_req,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data
);

  logic [8:0]  position_q;
  logic        tagged_q;
  logic        wr_req_q;
  logic [31:0] even_half_q;
  logic        even_load;
  logic        position_clk;
  logic        even_clk;

  // Count the live position on every strobe
  // position_q holds the last sample's position and resets to 511, so the first
  // sample is numbered 0 and its position shows from the strobe cycle on.
  bbrx_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= 9'd511;
    end else begin
      position_q <= position_q + 9'd1;
    end
  end

  assign live_pos = position_q + {8'b0, in_valid};

  // Wait for the tag in s+1, then keep an even sample or request the word at s+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tagged_q <= 1'b0;
      wr_req_q <= 1'b0;
    end else begin
      tagged_q <= in_valid;
      wr_req_q <= tagged_q & position_q[0];
    end
  end

  assign even_load = tagged_q & ~position_q[0];

  bbrx_clock_gate u_even_gate (
    .clk     (clk),
    .enable  (even_load),
    .scan_en (scan_en),
    .gclk    (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_half_q <= '0;
    end else begin
      even_half_q <= {tag, in_q, in_i};
    end
  end

  // Take the odd half from the held sample and tag, which stay until s+16
  assign wr_req  = wr_req_q;
  assign wr_addr = position_q[8:1];
  assign wr_data = {tag, in_q, in_i, even_half_q};

endmodule
