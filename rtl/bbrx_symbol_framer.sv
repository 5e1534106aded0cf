// Symbol framer

module bbrx_symbol_framer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               cut,
  input  logic        [10:0] max_symbols,
  input  logic               rep_valid,
  input  logic signed [13:0] rep_i0,
  input  logic signed [13:0] rep_q0,
  input  logic signed [13:0] rep_i1,
  input  logic signed [13:0] rep_q1,
  input  logic        [3:0]  rep_tag0,
  input  logic        [3:0]  rep_tag1,
  input  logic               rep_first,
  input  logic               rep_stop,
  output logic               slot_valid,
  output logic signed [15:0] slot_re,
  output logic signed [15:0] slot_im,
  output logic               limit_pending,
  output logic               flush_done,
  output logic        [7:0]  frames_count,
  output logic        [7:0]  clip_count
);

  typedef enum logic [1:0] {
    IDLE,
    TRAINING,
    SYMBOL,
    FLUSH
  } framer_state_t;

  framer_state_t      state;
  logic        [6:0]  position;
  logic        [10:0] symbols;
  logic        [3:0]  second_slot_timer;
  logic        [4:0]  flush_timer;
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;

  logic               drop;
  logic               start;
  logic               frame_begin;
  logic               limit_reached;
  logic               flush_begin;
  logic               real_sample;
  logic               zero_sample;
  logic               framed;
  logic               last_zero;
  logic               second_slot;
  logic        [1:0]  clip_hits;
  logic        [8:0]  clip_sum;
  logic               control_gclk;
  logic               data_gclk;

  assign drop = restart | cut;

  // Classify the replay sample
  assign start = (state == IDLE) & rep_first;
  assign frame_begin = (state == SYMBOL) & (position == 7'd16);
  assign limit_reached = (max_symbols != 11'd0) & (symbols >= max_symbols);
  assign flush_begin = frame_begin & (rep_stop | limit_reached);
  assign real_sample = start | (state == TRAINING) | ((state == SYMBOL) & (position >= 7'd16) & ~flush_begin);
  assign zero_sample = (state == FLUSH) | flush_begin;
  assign framed = rep_valid & (real_sample | zero_sample);
  assign last_zero = (state == FLUSH) & (position == 7'd127);
  assign second_slot = second_slot_timer == 4'd1;

  // Count tags within 6 dB of full scale
  assign clip_hits = {1'b0, rep_tag0 >= 4'd13} + {1'b0, rep_tag1 >= 4'd13};
  assign clip_sum = start ? {7'd0, clip_hits} : {1'b0, clip_count} + {7'd0, clip_hits};

  bbrx_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (rep_valid | drop),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  // Step through long training, symbols and flush
  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      position <= '0;
    end else if (drop) begin
      state <= IDLE;
      position <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (rep_first) begin
            state <= TRAINING;
            position <= 7'd1;
          end
        end
        TRAINING: begin
          if (position == 7'd127) begin
            state <= SYMBOL;
            position <= '0;
          end else begin
            position <= position + 7'd1;
          end
        end
        SYMBOL: begin
          if (flush_begin) begin
            state <= FLUSH;
            position <= 7'd1;
          end else if (position == 7'd79) begin
            position <= '0;
          end else begin
            position <= position + 7'd1;
          end
        end
        FLUSH: begin
          if (position == 7'd127) begin
            state <= IDLE;
            position <= '0;
          end else begin
            position <= position + 7'd1;
          end
        end
      endcase
    end
  end

  // Count data frames and clipped samples
  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= '0;
      clip_count <= '0;
    end else begin
      if (restart) begin
        symbols <= '0;
      end else if (rep_valid & frame_begin & ~flush_begin & (symbols != 11'h7ff)) begin
        symbols <= symbols + 11'd1;
      end
      if (rep_valid & real_sample) begin
        clip_count <= clip_sum[8] ? 8'hff : clip_sum[7:0];
      end
    end
  end

  assign frames_count = (symbols > 11'd255) ? 8'hff : symbols[7:0];

  // Load antenna 0 into the slot and hold antenna 1 for 8 cycles
  bbrx_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (framed | second_slot),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_re <= '0;
      slot_im <= '0;
      held_re <= '0;
      held_im <= '0;
    end else if (second_slot) begin
      slot_re <= held_re;
      slot_im <= held_im;
    end else if (zero_sample) begin
      slot_re <= '0;
      slot_im <= '0;
      held_re <= '0;
      held_im <= '0;
    end else begin
      slot_re <= {rep_i0, 2'b00};
      slot_im <= {rep_q0, 2'b00};
      held_re <= {rep_i1, 2'b00};
      held_im <= {rep_q1, 2'b00};
    end
  end

  // Report the limit in the cycle of the sample that starts frame max_symbols + 1.
  // A flush start reports it too, which only counts when no other end is pending.
  assign limit_pending = rep_valid & frame_begin & (flush_begin | ((max_symbols != 11'd0) & (symbols + 11'd1 == max_symbols)));

  // Time the slots and the end of the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      second_slot_timer <= '0;
      flush_timer <= '0;
      flush_done <= 1'b0;
    end else if (drop) begin
      slot_valid <= 1'b0;
      second_slot_timer <= '0;
      flush_timer <= '0;
      flush_done <= 1'b0;
    end else begin
      slot_valid <= framed | second_slot;
      if (framed) begin
        second_slot_timer <= 4'd8;
      end else if (second_slot_timer != 4'd0) begin
        second_slot_timer <= second_slot_timer - 4'd1;
      end
      if (rep_valid & last_zero) begin
        flush_timer <= 5'd27;
      end else if (flush_timer != 5'd0) begin
        flush_timer <= flush_timer - 5'd1;
      end
      flush_done <= flush_timer == 5'd1;
    end
  end

endmodule
