// Channel estimation and smoothing

module bbrx_chan_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        cut,
  input  logic        bin_read,
  input  logic [5:0]  bin,
  input  logic [1:0]  bin_training,
  input  logic        bin_symbol,
  input  logic [63:0] bin_data,
  output logic        chest_rd_req,
  output logic [7:0]  chest_rd_addr,
  input  logic [63:0] chest_rd_data,
  output logic        chest_wr_req,
  output logic [7:0]  chest_wr_addr,
  output logic [63:0] chest_wr_data,
  output logic [63:0] chest_wr_mask,
  output logic        estimate_valid,
  output logic [63:0] estimate
);

  // Carriers whose long training symbol is -1, bit m for bin m
  localparam logic [63:0] NEGATIVE_CARRIERS = 64'h0a60_5300_0056_7d4c;

  logic               cancel;
  logic               used;
  logic               current_bank;
  logic               candidate_bank;
  logic        [3:0]  phase;
  logic               job_first;
  logic               job_second;
  logic               job_symbol;
  logic        [5:0]  job_bin;
  logic               job_first_next;
  logic               job_second_next;
  logic        [3:0]  phase_next;
  logic               window_gclk;
  logic               window_load;
  logic        [63:0] raw_new;
  logic        [63:0] raw_current;
  logic        [63:0] raw_previous;
  logic        [63:0] raw_before;
  logic        [63:0] raw_bin1;
  logic        [63:0] raw_bin2;
  logic               raw_write;
  logic               raw_write_next;
  logic               raw_from_bin;

  // Smoothing pipeline: issue, sum, times 85, times 257 with rounding
  logic               issue;
  logic               issue_edge;
  logic        [5:0]  issue_bin;
  logic        [63:0] operand_x;
  logic        [63:0] operand_y;
  logic        [63:0] operand_z;
  logic               sum_valid;
  logic               sum_edge;
  logic        [5:0]  sum_bin;
  logic signed [17:0] sum_lane [4];
  logic               scaled_valid;
  logic               scaled_edge;
  logic        [5:0]  scaled_bin;
  logic signed [24:0] scaled_lane [4];
  logic               smooth_valid;
  logic        [5:0]  smooth_bin;
  logic        [63:0] smooth_result;
  logic               sum_gclk;
  logic               scaled_gclk;
  logic               smooth_gclk;

  function automatic logic signed [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [15:0] carry;
    carry = $signed({15'd0, a[0] | b[0]});
    return (a >>> 1) + (b >>> 1) + carry;
  endfunction

  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    if (value == -16'sh8000) begin
      return 16'sh7fff;
    end
    return -value;
  endfunction

  function automatic logic signed [15:0] lane(input logic [63:0] word, input int number);
    return $signed(word[16*number +: 16]);
  endfunction

  function automatic logic signed [15:0] third(input logic signed [24:0] value);
    logic signed [33:0] product;
    logic signed [17:0] rounded;
    product = (34'(value) <<< 8) + 34'(value) + 34'sd32768;
    rounded = 18'(product >>> 16);
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -18'sd32768) begin
      return -16'sh8000;
    end
    return rounded[15:0];
  endfunction

  assign cancel = restart | cut;
  assign candidate_bank = ~current_bank;
  assign used = ((bin >= 6'd1) & (bin <= 6'd26)) | (bin >= 6'd38);

  // Take the jobs of used bins: store frame 0, combine with frame 1, or read for combining
  // The job registers take their enable at the data input on the free clock. Behind a clock gate they were clocked
  // 0.67 ns after the chest staging registers that they feed, which sign-off's slow corner counted against the
  // write data path (setup -0.344 ns at the first whole run).
  assign job_first_next = bin_read ? (bin_training[0] & used) : job_first;
  assign job_second_next = bin_read ? (bin_training[1] & used) : job_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_first <= 1'b0;
      job_second <= 1'b0;
      job_symbol <= 1'b0;
      job_bin <= '0;
      chest_rd_addr <= '0;
    end else if (bin_read) begin
      job_first <= bin_training[0] & used;
      job_second <= bin_training[1] & used;
      job_symbol <= bin_symbol & used;
      job_bin <= bin;
      chest_rd_addr <= bin_training[1] ? {candidate_bank, 1'b0, bin} : {current_bank, 1'b1, bin};
    end
  end

  // Sequence one bin over 11 cycles, with the estimate read one cycle after the buffer read
  always_comb begin
    if (cancel) begin
      phase_next = '0;
    end else if (bin_read & used & (bin_training != 2'b00 | bin_symbol)) begin
      phase_next = 4'd1;
    end else if (phase == 4'd11) begin
      phase_next = '0;
    end else if (phase != 4'd0) begin
      phase_next = phase + 4'd1;
    end else begin
      phase_next = phase;
    end
  end

  // The raw write and its data select are registered from the next phase and job, so that the 64-bit write-data
  // select starts at a register rather than behind the phase decode
  assign raw_write_next = ((phase_next == 4'd3) & job_first_next) | ((phase_next == 4'd4) & job_second_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      chest_rd_req <= 1'b0;
      raw_write <= 1'b0;
      raw_from_bin <= 1'b0;
    end else begin
      phase <= phase_next;
      chest_rd_req <= ~cancel & bin_read & used & (bin_training[1] | bin_symbol);
      raw_write <= raw_write_next;
      raw_from_bin <= raw_write_next & job_first_next;
    end
  end

  assign estimate_valid = (phase == 4'd3) & job_symbol;
  assign estimate = chest_rd_data;

  // Form the raw estimate from both long training frames
  always_comb begin
    for (int number = 0; number < 4; number++) begin
      logic signed [15:0] average;
      average = half_sum(lane(chest_rd_data, number), lane(bin_data, number));
      raw_new[16*number +: 16] = NEGATIVE_CARRIERS[job_bin] ? negate(average) : average;
    end
  end

  assign window_load = (phase == 4'd3) & job_second;

  bbrx_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_load),
    .scan_en (scan_en),
    .gclk    (window_gclk)
  );

  always_ff @(posedge window_gclk or negedge rst_n) begin
    if (!rst_n) begin
      raw_current <= '0;
      raw_previous <= '0;
      raw_before <= '0;
      raw_bin1 <= '0;
      raw_bin2 <= '0;
    end else begin
      raw_current <= raw_new;
      raw_previous <= raw_current;
      raw_before <= raw_previous;
      if (job_bin == 6'd1) begin
        raw_bin1 <= raw_new;
      end
      if (job_bin == 6'd2) begin
        raw_bin2 <= raw_new;
      end
    end
  end

  // Issue the smoothed entries that the new raw value completes, three of them at carrier -1
  always_comb begin
    issue = 1'b0;
    issue_edge = 1'b0;
    issue_bin = job_bin - 6'd1;
    operand_x = raw_before;
    operand_y = raw_previous;
    operand_z = raw_current;
    if (job_second) begin
      unique case (phase)
        4'd4: begin
          issue = ((job_bin >= 6'd3) & (job_bin <= 6'd26)) | (job_bin >= 6'd39);
          issue_edge = job_bin == 6'd39;
          if (job_bin == 6'd39) begin
            operand_x = raw_previous;
            operand_y = raw_current;
            operand_z = '0;
          end
        end
        4'd6: begin
          issue = (job_bin == 6'd26) | (job_bin == 6'd63);
          issue_edge = job_bin == 6'd26;
          issue_bin = job_bin;
          operand_x = raw_previous;
          operand_y = raw_current;
          operand_z = (job_bin == 6'd26) ? '0 : raw_bin1;
        end
        4'd8: begin
          issue = job_bin == 6'd63;
          issue_bin = 6'd1;
          operand_x = raw_current;
          operand_y = raw_bin1;
          operand_z = raw_bin2;
        end
        default: begin
        end
      endcase
    end
  end

  bbrx_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int number = 0; number < 4; number++) begin
        sum_lane[number] <= '0;
      end
      sum_edge <= 1'b0;
      sum_bin <= '0;
    end else begin
      for (int number = 0; number < 4; number++) begin
        sum_lane[number] <= 18'(lane(operand_x, number)) + 18'(lane(operand_y, number)) + 18'(lane(operand_z, number));
      end
      sum_edge <= issue_edge;
      sum_bin <= issue_bin;
    end
  end

  // Multiply by 85, or keep the pair sum at the edges
  bbrx_clock_gate u_scaled_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (scaled_gclk)
  );

  always_ff @(posedge scaled_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int number = 0; number < 4; number++) begin
        scaled_lane[number] <= '0;
      end
      scaled_edge <= 1'b0;
      scaled_bin <= '0;
    end else begin
      for (int number = 0; number < 4; number++) begin
        if (sum_edge) begin
          scaled_lane[number] <= 25'(sum_lane[number]);
        end else begin
          scaled_lane[number] <= (25'(sum_lane[number]) <<< 6) + (25'(sum_lane[number]) <<< 4) + (25'(sum_lane[number]) <<< 2) + 25'(sum_lane[number]);
        end
      end
      scaled_edge <= sum_edge;
      scaled_bin <= sum_bin;
    end
  end

  // Multiply by 257 and round by 2^16, or round the edge pair by 2
  bbrx_clock_gate u_smooth_gate (
    .clk     (clk),
    .enable  (scaled_valid),
    .scan_en (scan_en),
    .gclk    (smooth_gclk)
  );

  always_ff @(posedge smooth_gclk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_result <= '0;
      smooth_bin <= '0;
    end else begin
      for (int number = 0; number < 4; number++) begin
        if (scaled_edge) begin
          smooth_result[16*number +: 16] <= 16'((scaled_lane[number] + 25'sd1) >>> 1);
        end else begin
          smooth_result[16*number +: 16] <= third(scaled_lane[number]);
        end
      end
      smooth_bin <= scaled_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      scaled_valid <= 1'b0;
      smooth_valid <= 1'b0;
    end else begin
      sum_valid <= issue & ~cancel;
      scaled_valid <= sum_valid & ~cancel;
      smooth_valid <= scaled_valid & ~cancel;
    end
  end

  // Write raw values and smoothed entries into the candidate bank, two cycles apart
  assign chest_wr_req = raw_write | smooth_valid;
  assign chest_wr_addr = raw_write ? {candidate_bank, 1'b0, job_bin} : {candidate_bank, 1'b1, smooth_bin};
  assign chest_wr_data = raw_from_bin ? bin_data : (raw_write ? raw_current : smooth_result);
  assign chest_wr_mask = '1;

  // Make the new estimate current after the last smoothed entry, carrier +1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bank <= 1'b0;
    end else if ((phase == 4'd11) & job_second & (job_bin == 6'd63) & ~cancel) begin
      current_bank <= ~current_bank;
    end
  end

endmodule
