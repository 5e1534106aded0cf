// Four-state check of the outputs after reset

`timescale 1ns/1ps

`ifndef BBRX_CHANNELS
`define BBRX_CHANNELS 1
`endif
`ifndef BBRX_TOP
`define BBRX_TOP bbrx
`endif

module bbrx_xcheck_tb;

  // The design's own CHANNELS, from the same defines as the bench
  localparam int CHANNELS = `BBRX_CHANNELS;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n;
  logic hresetn;

  logic [CHANNELS*48-1:0] adc_data;
  logic [CHANNELS-1:0]    adc_valid;
  logic [CHANNELS-1:0]    dm_valid;
  logic [CHANNELS*16-1:0] dm_i;
  logic [CHANNELS*16-1:0] dm_q;
  logic [CHANNELS*12-1:0] dm_weight;
  logic [CHANNELS*6-1:0]  dm_carrier;
  logic [CHANNELS-1:0]    dm_last;
  logic [CHANNELS-1:0]    mac_event_valid;
  logic [CHANNELS*3-1:0]  mac_event_code;
  logic [CHANNELS*8-1:0]  mac_event_metric;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [63:0] bist_dout;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `BBRX_TOP dut (.*);

  always #3.125 clk_core = ~clk_core;
  always #6.25 hclk = ~hclk;

  // Count the control outputs that are unknown
  function automatic int unknown_controls();
    int count;
    count = 0;
    if ($isunknown(dm_valid)) count++;
    if ($isunknown(dm_last)) count++;
    if ($isunknown(mac_event_valid)) count++;
    if ($isunknown(mac_event_code)) count++;
    if ($isunknown(ahb_hreadyout)) count++;
    if ($isunknown(ahb_hresp)) count++;
    if ($isunknown(scan_out)) count++;
    return count;
  endfunction

  int errors;
  int checked;

  initial begin
    errors = 0;
    checked = 0;
    adc_data = '0;
    adc_valid = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_core_n = $test$plusargs("before_reset") ? 1'bx : 1'b0;
    hresetn = $test$plusargs("before_reset") ? 1'bx : 1'b0;

    // Check before any reset only when asked: the outputs must then be unknown, which shows the check works
    if ($test$plusargs("before_reset")) begin
      #1;
      $display("xcheck: %0d control outputs unknown before reset", unknown_controls());
      if (unknown_controls() != 0) begin
        $error("xcheck: control outputs unknown before reset");
      end
      $finish;
    end

    // Hold both resets past their minimum lengths and release them
    #80;
    @(posedge hclk);
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    // Check every cycle once the core synchronizer has let go
    repeat (4) @(posedge clk_core);
    repeat (2000) begin
      @(negedge clk_core);
      checked++;
      if (unknown_controls() != 0) begin
        errors++;
        if (errors <= 5) $display("xcheck: unknown control output at %0t", $time);
      end
    end
    $display("xcheck: %0d cycles checked, %0d with an unknown control output", checked, errors);
    if (errors != 0) begin
      $error("xcheck: control outputs unknown after reset");
    end
    $display("xcheck: %0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    $finish;
  end

endmodule
