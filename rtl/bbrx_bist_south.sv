// BIST port registers and read-back

module bbrx_bist_south #(
  parameter int CHANNELS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       bist_en,
  input  logic [3:0]                 bist_sel,
  input  logic [7:0]                 bist_addr,
  input  logic [63:0]                bist_din,
  input  logic [63:0]                bist_bm,
  input  logic                       bist_men,
  input  logic                       bist_wen,
  input  logic                       bist_ren,
  output logic [63:0]                bist_dout,

  output logic                       bist_en_q,
  output logic [7:0]                 bist_addr_q,
  output logic [63:0]                bist_din_q,
  output logic [63:0]                bist_bm_q,
  output logic                       bist_men_q,
  output logic                       bist_wen_q,
  output logic                       bist_ren_q,
  output logic [4*CHANNELS-1:0]      bist_selected,

  input  logic [4*CHANNELS*64-1:0]   rd_data
);

  localparam int MEMORIES = 4 * CHANNELS;

  logic [3:0]  bist_sel_q;
  logic [3:0]  readback_sel_q [3];
  logic [63:0] readback_data [16];
  logic [63:0] bist_dout_q;

  // Register the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 1'b0;
      bist_sel_q  <= '0;
      bist_addr_q <= '0;
      bist_din_q  <= '0;
      bist_bm_q   <= '0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
    end else begin
      bist_en_q   <= bist_en;
      bist_sel_q  <= bist_sel;
      bist_addr_q <= bist_addr;
      bist_din_q  <= bist_din;
      bist_bm_q   <= bist_bm;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
    end
  end

  // Decode the memory select
  for (genvar m = 0; m < MEMORIES; m++) begin : g_select
    assign bist_selected[m] = (bist_sel_q == m);
  end

  // Delay the select to the read register of the named memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_sel_q[0] <= '0;
      readback_sel_q[1] <= '0;
      readback_sel_q[2] <= '0;
    end else begin
      readback_sel_q[0] <= bist_sel_q;
      readback_sel_q[1] <= readback_sel_q[0];
      readback_sel_q[2] <= readback_sel_q[1];
    end
  end

  // Read zero from selects past the last memory
  for (genvar m = 0; m < 16; m++) begin : g_readback
    if (m < MEMORIES) begin : g_memory
      assign readback_data[m] = rd_data[64*m +: 64];
    end else begin : g_none
      assign readback_data[m] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout_q <= '0;
    end else begin
      bist_dout_q <= readback_data[readback_sel_q[2]];
    end
  end

  assign bist_dout = bist_dout_q;

endmodule
