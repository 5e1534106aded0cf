// Status crossing to the fabric

module bbrx_status_cross #(
  parameter int WIDTH = 244
) (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] core_status,

  input  logic             hclk,
  input  logic             fabric_rst_n,
  output logic [WIDTH-1:0] fabric_status
);

  logic             sreq_q;
  logic             sack_seen;
  logic [WIDTH-1:0] status_q;

  logic             sreq_seen;
  logic             sack_q;
  logic             capture;
  logic [WIDTH-1:0] hold_q;

  // Core side
  bbrx_sync2 u_sreq_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (sreq_q),
    .q     (sreq_seen)
  );

  assign capture = sreq_seen & ~sack_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sack_q <= 1'b0;
    end else if (capture) begin
      sack_q <= 1'b1;
    end else if (~sreq_seen & sack_q) begin
      sack_q <= 1'b0;
    end
  end

  // Hold the snapshot for the fabric; no reset, so a reset never changes it in mid-transfer
  always_ff @(posedge clk_core) begin
    if (capture) begin
      hold_q <= core_status;
    end
  end

  // Fabric side
  bbrx_sync2 u_sack_sync (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (sack_q),
    .q     (sack_seen)
  );

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      sreq_q <= 1'b0;
    end else if (~sreq_q & ~sack_seen) begin
      sreq_q <= 1'b1;
    end else if (sreq_q & sack_seen) begin
      sreq_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      status_q <= '0;
    end else if (sreq_q & sack_seen) begin
      status_q <= hold_q;
    end
  end

  assign fabric_status = status_q;

endmodule
