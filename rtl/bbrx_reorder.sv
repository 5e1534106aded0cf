// FFT reorder buffer control

module bbrx_reorder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               cut,
  input  logic               fft_valid,
  input  logic signed [15:0] fft_re,
  input  logic signed [15:0] fft_im,
  input  logic        [5:0]  fft_index,
  input  logic               fft_antenna,
  output logic               fftbuf_rd_req,
  output logic        [5:0]  fftbuf_rd_addr,
  input  logic        [63:0] fftbuf_rd_data,
  output logic               fftbuf_wr_req,
  output logic        [5:0]  fftbuf_wr_addr,
  output logic        [63:0] fftbuf_wr_data,
  output logic        [63:0] fftbuf_wr_mask,
  output logic               bin_read,
  output logic               bin_valid,
  output logic        [5:0]  bin,
  output logic        [1:0]  bin_training,
  output logic               bin_symbol,
  output logic        [63:0] bin_data
);

  // frame_step counts FFT output frames from -1 (step 0) and stops at 3 or more (step 4)
  logic        [2:0]  frame_step;
  logic               frame_odd;
  logic        [2:0]  next_step;
  logic               next_odd;
  logic               first_bin;
  logic               bin_start;
  logic               read_delay;
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;
  logic               cancel;
  logic               frame_gclk;
  logic               bin_gclk;

  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  assign cancel = restart | cut;
  assign bin_start = fft_valid & ~fft_antenna;

  // Advance the frame at output 0
  assign first_bin = fft_index == 6'd0;
  assign next_step = (first_bin & (frame_step != 3'd4)) ? frame_step + 3'd1 : frame_step;
  assign next_odd = first_bin ? ~frame_odd : frame_odd;

  bbrx_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (bin_start | cancel),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_step <= '0;
      frame_odd <= 1'b1;
    end else if (cancel) begin
      frame_step <= '0;
      frame_odd <= 1'b1;
    end else begin
      frame_step <= next_step;
      frame_odd <= next_odd;
    end
  end

  // Address by output index in odd frames and by bin in even ones, so each read returns bin m of the previous frame
  bbrx_clock_gate u_bin_gate (
    .clk     (clk),
    .enable  (bin_start),
    .scan_en (scan_en),
    .gclk    (bin_gclk)
  );

  always_ff @(posedge bin_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fftbuf_rd_addr <= '0;
      bin <= '0;
      bin_training <= '0;
      bin_symbol <= 1'b0;
      held_re <= '0;
      held_im <= '0;
    end else begin
      fftbuf_rd_addr <= next_odd ? fft_index : bit_reverse(fft_index);
      bin <= fft_index;
      bin_training <= {next_step == 3'd3, next_step == 3'd2};
      bin_symbol <= next_step == 3'd4;
      held_re <= fft_re;
      held_im <= fft_im;
    end
  end

  // Read at antenna 0, write the pair at antenna 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fftbuf_rd_req <= 1'b0;
      fftbuf_wr_req <= 1'b0;
      read_delay <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      fftbuf_rd_req <= bin_start & ~cancel;
      fftbuf_wr_req <= fft_valid & fft_antenna & ~cancel;
      read_delay <= fftbuf_rd_req & ~cancel;
      bin_valid <= read_delay & ~cancel;
    end
  end

  // The FFT output register still holds antenna 1 in the write cycle
  assign fftbuf_wr_addr = fftbuf_rd_addr;
  assign fftbuf_wr_data = {fft_im, fft_re, held_im, held_re};
  assign fftbuf_wr_mask = '1;

  assign bin_read = fftbuf_rd_req;
  assign bin_data = fftbuf_rd_data;

endmodule
