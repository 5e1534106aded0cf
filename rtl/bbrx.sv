// Changde-BBRX receive baseband

module bbrx #(
  parameter int CHANNELS = 1
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic [CHANNELS*48-1:0] adc_data,
  input  logic [CHANNELS-1:0]    adc_valid,

  output logic [CHANNELS-1:0]    dm_valid,
  output logic [CHANNELS*16-1:0] dm_i,
  output logic [CHANNELS*16-1:0] dm_q,
  output logic [CHANNELS*12-1:0] dm_weight,
  output logic [CHANNELS*6-1:0]  dm_carrier,
  output logic [CHANNELS-1:0]    dm_last,
  output logic [CHANNELS-1:0]    mac_event_valid,
  output logic [CHANNELS*3-1:0]  mac_event_code,
  output logic [CHANNELS*8-1:0]  mac_event_metric,

  input  logic                   ahb_hsel,
  input  logic                   ahb_hwrite,
  input  logic                   ahb_hready,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [3:0]             bist_sel,
  input  logic [7:0]             bist_addr,
  input  logic [63:0]            bist_din,
  input  logic [63:0]            bist_bm,
  output logic [63:0]            bist_dout,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  // The chains are stitched in layout, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]            scan_out
);

  import bbrx_regs_pkg::*;

  logic                            core_rst_n;
  logic                            fabric_rst_n;

  logic [11:2]                     access_addr;
  logic                            access_ok;
  logic [31:0]                     access_data;
  logic                            write_valid;
  logic [11:2]                     write_addr;
  logic [3:0]                      write_strobe;
  logic [31:0]                     write_data;

  logic [CHANNELS*CONFIG_BITS-1:0] fabric_config;
  logic [CHANNELS*CONFIG_BITS-1:0] core_config;
  logic                            config_send;
  logic [CHANNELS-1:0]             abort_set;
  logic [CHANNELS-1:0]             core_abort;
  logic                            transfer_busy;
  logic                            core_in_reset;
  logic [CHANNELS*STATUS_BITS-1:0] core_status;
  logic [CHANNELS*STATUS_BITS-1:0] fabric_status;

  logic                            bist_en_q;
  logic                            bist_men_q;
  logic                            bist_wen_q;
  logic                            bist_ren_q;
  logic [7:0]                      bist_addr_q;
  logic [63:0]                     bist_din_q;
  logic [63:0]                     bist_bm_q;
  logic [4*CHANNELS-1:0]           bist_selected;
  logic [4*CHANNELS*64-1:0]        bist_rdata;

  // Reset synchronizers
  bbrx_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  bbrx_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_rst_n)
  );

  // Bus slave and registers, reset by hresetn itself
  bbrx_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .access_addr   (access_addr),
    .access_ok     (access_ok),
    .access_data   (access_data),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_strobe  (write_strobe),
    .write_data    (write_data)
  );

  bbrx_regfile #(
    .CHANNELS (CHANNELS)
  ) u_regfile (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .access_addr   (access_addr),
    .access_ok     (access_ok),
    .access_data   (access_data),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_strobe  (write_strobe),
    .write_data    (write_data),
    .core_in_reset (core_in_reset),
    .transfer_busy (transfer_busy),
    .status        (fabric_status),
    .config_bits   (fabric_config),
    .config_send   (config_send),
    .abort_set     (abort_set)
  );

  // Crossings
  bbrx_cfg_cross #(
    .CHANNELS (CHANNELS)
  ) u_cfg_cross (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fabric_rst_n  (fabric_rst_n),
    .fabric_config (fabric_config),
    .send          (config_send),
    .abort_set     (abort_set),
    .transfer_busy (transfer_busy),
    .core_in_reset (core_in_reset),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .core_config   (core_config),
    .core_abort    (core_abort)
  );

  bbrx_status_cross #(
    .WIDTH (CHANNELS * STATUS_BITS)
  ) u_status_cross (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .core_status   (core_status),
    .hclk          (hclk),
    .fabric_rst_n  (fabric_rst_n),
    .fabric_status (fabric_status)
  );

  // BIST port registers and read-back
  bbrx_bist_south #(
    .CHANNELS (CHANNELS)
  ) u_bist (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_dout     (bist_dout),
    .bist_en_q     (bist_en_q),
    .bist_addr_q   (bist_addr_q),
    .bist_din_q    (bist_din_q),
    .bist_bm_q     (bist_bm_q),
    .bist_men_q    (bist_men_q),
    .bist_wen_q    (bist_wen_q),
    .bist_ren_q    (bist_ren_q),
    .bist_selected (bist_selected),
    .rd_data       (bist_rdata)
  );

  // Receive channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    logic [CONFIG_BITS-1:0] channel_config;
    logic [31:0]            status0;
    logic [31:0]            status1;
    logic [31:0]            status2;
    logic [31:0]            status3;

    assign channel_config = core_config[c*CONFIG_BITS +: CONFIG_BITS];

    bbrx_channel u_channel (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .adc_data         (adc_data[c*48 +: 48]),
      .adc_valid        (adc_valid[c]),
      .dm_valid         (dm_valid[c]),
      .dm_i             (dm_i[c*16 +: 16]),
      .dm_q             (dm_q[c*16 +: 16]),
      .dm_weight        (dm_weight[c*12 +: 12]),
      .dm_carrier       (dm_carrier[c*6 +: 6]),
      .dm_last          (dm_last[c]),
      .mac_event_valid  (mac_event_valid[c]),
      .mac_event_code   (mac_event_code[c*3 +: 3]),
      .mac_event_metric (mac_event_metric[c*8 +: 8]),
      .cfg0             (config_word0(channel_config)),
      .cfg1             (config_word1(channel_config)),
      .cfg2             (config_word2(channel_config)),
      .cfg_abort        (core_abort[c]),
      .status0          (status0),
      .status1          (status1),
      .status2          (status2),
      .status3          (status3),
      .bist_en          (bist_en_q),
      .bist_men         (bist_men_q),
      .bist_wen         (bist_wen_q),
      .bist_ren         (bist_ren_q),
      .bist_addr        (bist_addr_q),
      .bist_din         (bist_din_q),
      .bist_bm          (bist_bm_q),
      .bist_hit         (bist_selected[c*4 +: 4]),
      .bist_rdata       (bist_rdata[c*256 +: 256])
    );

    assign core_status[c*STATUS_BITS +: STATUS_BITS] = pack_status(status0, status1, status2, status3);
  end

  assign scan_out = '0;

endmodule
