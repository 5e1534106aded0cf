// Configuration crossing to the core

module bbrx_cfg_cross
  import bbrx_regs_pkg::*;
#(
  parameter int CHANNELS = 2
) (
  input  logic                            hclk,
  input  logic                            hresetn,
  // The reset also stops the holding register, which has no reset of its own.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                            fabric_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [CHANNELS*CONFIG_BITS-1:0] fabric_config,
  input  logic                            send,
  input  logic [CHANNELS-1:0]             abort_set,
  output logic                            transfer_busy,
  output logic                            core_in_reset,

  input  logic                            clk_core,
  // The fabric samples the core reset as data to report it, so the reset is also a synchronizer input.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                            core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic [CHANNELS*CONFIG_BITS-1:0] core_config,
  output logic [CHANNELS-1:0]             core_abort
);

  localparam int WIDTH = CHANNELS * CONFIG_BITS;

  logic                      queue_q;
  logic                      req_q;
  logic [CHANNELS-1:0]       abort_flag_q;
  logic                      ack_seen;
  logic                      core_running;
  logic                      core_running_last_q;
  logic                      start;

  logic [WIDTH+CHANNELS-1:0] hold_q;

  logic                      req_seen;
  logic                      ack_q;
  logic                      load;
  logic [WIDTH-1:0]          config_q;
  logic [CHANNELS-1:0]       abort_q;

  // Fabric side
  bbrx_sync2 u_ack_sync (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  // Reset to running, so channel accesses in the first cycles after hresetn are answered.
  // It takes hresetn itself, as the bus slave does, so it samples the core reset from the first edge after hresetn.
  bbrx_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign start = queue_q & ~req_q & ~ack_seen;

  // Queue a transfer on a write, an abort, a fabric reset and the end of a core reset
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      queue_q             <= 1'b1;
      core_running_last_q <= 1'b1;
    end else begin
      queue_q             <= send | (core_running & ~core_running_last_q) | (queue_q & ~start);
      core_running_last_q <= core_running;
    end
  end

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      abort_flag_q <= '0;
    end else begin
      abort_flag_q <= abort_set | (abort_flag_q & {CHANNELS{~start}});
    end
  end

  // Request until the acknowledge is seen
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (req_q & ack_seen) begin
      req_q <= 1'b0;
    end
  end

  // Hold the word for the core; no reset, so a reset never changes it in mid-transfer
  // The queue is set throughout a fabric reset, so the reset itself must stop the load while it lasts.
  always_ff @(posedge hclk) begin
    if (start & fabric_rst_n) begin
      hold_q <= {abort_flag_q, fabric_config};
    end
  end

  assign transfer_busy = queue_q | req_q;
  assign core_in_reset = ~core_running;

  // Core side
  bbrx_sync2 u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (req_q),
    .q     (req_seen)
  );

  assign load = req_seen & ~ack_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_q <= 1'b0;
    end else if (load) begin
      ack_q <= 1'b1;
    end else if (~req_seen & ack_q) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_q <= {CHANNELS{CONFIG_RESET}};
    end else if (load) begin
      config_q <= hold_q[WIDTH-1:0];
    end
  end

  // Pulse each flagged abort in the cycle after the load
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      abort_q <= '0;
    end else begin
      abort_q <= hold_q[WIDTH+:CHANNELS] & {CHANNELS{load}};
    end
  end

  assign core_config = config_q;
  assign core_abort  = abort_q;

endmodule
