// 64x64 single-port SRAM wrapper

module bbrx_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_req,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_valid,

  input  logic        wr_req,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic        wr_lost,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_selected,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic        bist_active
);

  localparam int ADDR_BITS = 6;

  logic                 bist_en_q;
  logic                 bist_en_last_q;
  logic                 bist_men_q;
  logic                 bist_wen_q;
  logic                 bist_ren_q;
  logic                 bist_selected_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic [63:0]          bist_din_q;
  logic [63:0]          bist_bm_q;

  logic                 stage_valid_q;
  logic [ADDR_BITS-1:0] stage_addr_q;
  logic [63:0]          stage_data_q;
  logic [63:0]          stage_mask_q;

  logic                 read_done_q;
  logic                 capture_q;
  logic                 rd_valid_q;
  logic [63:0]          rd_data_q;
  logic                 wr_lost_q;

  logic                 block;
  logic                 functional_ok;
  logic                 read_issue;
  logic                 write_issue;
  logic                 bist_read_issue;
  logic                 macro_men;
  logic                 macro_bist_men;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [63:0]          macro_dout;

  // Register the BIST inputs beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q       <= 1'b0;
      bist_en_last_q  <= 1'b0;
      bist_men_q      <= 1'b0;
      bist_wen_q      <= 1'b0;
      bist_ren_q      <= 1'b0;
      bist_selected_q <= 1'b0;
      bist_addr_q     <= '0;
      bist_din_q      <= '0;
      bist_bm_q       <= '0;
    end else begin
      bist_en_q       <= bist_en;
      bist_en_last_q  <= bist_en_q;
      bist_men_q      <= bist_men;
      bist_wen_q      <= bist_wen;
      bist_ren_q      <= bist_ren;
      bist_selected_q <= bist_selected;
      bist_addr_q     <= bist_addr;
      bist_din_q      <= bist_din;
      bist_bm_q       <= bist_bm;
    end
  end

  // Keep both enables low around a bist_en change
  assign block = (bist_en != bist_en_q) | (bist_en_q != bist_en_last_q);

  // Arbitrate the port, read first
  assign functional_ok   = rst_n & ~block & ~bist_en_q;
  assign read_issue      = rd_req & functional_ok;
  assign write_issue     = stage_valid_q & ~rd_req & functional_ok;
  assign bist_read_issue = bist_en_q & bist_men_q & bist_selected_q & bist_ren_q & ~block;

  assign macro_men      = read_issue | write_issue;
  assign macro_bist_men = bist_men_q & bist_selected_q & ~block;
  assign macro_addr     = rd_req ? rd_addr : stage_addr_q;

  // Stage one write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else if (bist_en_q) begin
      stage_valid_q <= 1'b0;
    end else if (wr_req) begin
      stage_valid_q <= 1'b1;
    end else if (write_issue) begin
      stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_addr_q <= '0;
      stage_data_q <= '0;
      stage_mask_q <= '0;
    end else if (wr_req) begin
      stage_addr_q <= wr_addr;
      stage_data_q <= wr_data;
      stage_mask_q <= wr_mask;
    end
  end

  // Flag a staged write that a newer one replaced
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_lost_q <= 1'b0;
    end else if (wr_req & stage_valid_q & ~write_issue & ~bist_en_q) begin
      wr_lost_q <= 1'b1;
    end
  end

  // Track reads to the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
      capture_q   <= 1'b0;
      rd_valid_q  <= 1'b0;
    end else begin
      read_done_q <= read_issue;
      capture_q   <= read_issue | bist_read_issue;
      rd_valid_q  <= read_done_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_q <= '0;
    end else if (capture_q) begin
      rd_data_q <= macro_dout;
    end
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (write_issue),
    .A_REN       (read_issue),
    .A_ADDR      (macro_addr),
    .A_DIN       (stage_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (stage_mask_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   (bist_bm_q)
  );

  // Check the macro's rule around an A_BIST_EN change
  // The checks stop during reset, which Verilator reports as a synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(macro_men | macro_bist_men) || bist_en_q == $past(bist_en_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !$past(macro_men | macro_bist_men) || bist_en_q == $past(bist_en_q));
  /* verilator lint_on SYNCASYNCNET */

  assign rd_data     = rd_data_q;
  assign rd_valid    = rd_valid_q;
  assign wr_lost     = wr_lost_q;
  assign bist_active = bist_en_q;

endmodule
