// Preamble-buffer replay

module bbrx_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_req,
  input  logic        load,
  input  logic        live_valid,
  input  logic [8:0]  live_pos,
  input  logic [6:0]  backoff,
  input  logic        rewind,
  input  logic [8:0]  rewind_delta,

  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,
  input  logic        rd_valid,

  output logic [13:0] out_i,
  output logic [13:0] out_q,
  output logic [3:0]  out_tag,
  output logic [8:0]  read_pos
);

  logic [8:0] strobe_pos_q;
  logic       start_clk;
  logic [8:0] pointer_q;
  logic [8:0] pointer_d;
  logic       pointer_clk;
  logic       half_clk;
  logic       half_q;
  logic       sample_clk;
  logic [31:0] half_word;

  // Hold the live position of the last strobe, so the decision subtracts the back-off of its own cycle
  bbrx_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (live_valid),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pos_q <= 9'd0;
    end else begin
      strobe_pos_q <= live_pos;
    end
  end

  // Load the pointer on a decision, move it back on the sync, step it on a read
  always_comb begin
    if (load) begin
      pointer_d = strobe_pos_q - {2'd0, backoff};
    end else if (rewind) begin
      pointer_d = pointer_q - rewind_delta;
    end else begin
      pointer_d = pointer_q + 9'd1;
    end
  end

  bbrx_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (read_req | load | rewind),
    .scan_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= 9'd0;
    end else begin
      pointer_q <= pointer_d;
    end
  end

  assign rd_req = read_req;
  assign rd_addr = pointer_q[8:1];
  assign read_pos = pointer_q;

  // Remember the half of the word
  bbrx_clock_gate u_half_gate (
    .clk     (clk),
    .enable  (read_req),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_q <= 1'b0;
    end else begin
      half_q <= pointer_q[0];
    end
  end

  // Load the replay register
  assign half_word = half_q ? rd_data[63:32] : rd_data[31:0];

  bbrx_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (rd_valid),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= 14'd0;
      out_q <= 14'd0;
      out_tag <= 4'd0;
    end else begin
      out_i <= half_word[13:0];
      out_q <= half_word[27:14];
      out_tag <= half_word[31:28];
    end
  end

endmodule
