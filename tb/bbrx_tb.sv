// Changde-BBRX top-level testbench

`timescale 1ns/1ps

// Channel count and top module of the design under test, which the
// configuration gives as defines
`ifndef BBRX_CHANNELS
`define BBRX_CHANNELS 1
`endif
`ifndef BBRX_TOP
`define BBRX_TOP bbrx
`endif

module bbrx_tb;
  import bbrx_signal_pkg::*;
  import bbrx_model_pkg::*;

  // The design's own CHANNELS, checked against PARAM at power-up
  localparam int CHANNELS = `BBRX_CHANNELS;

  // Size per-channel queues and dynamic arrays for at least two channels,
  // because the simulator loses a dynamic array of a one-element array when
  // a function writes to it
  localparam int LANES = (CHANNELS < 2) ? 2 : CHANNELS;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] PARAM = 12'h004;
  localparam logic [11:0] GSTATUS = 12'h008;
  localparam logic [11:0] CFG0 = 12'h00;
  localparam logic [11:0] CFG1 = 12'h04;
  localparam logic [11:0] CFG2 = 12'h08;
  localparam logic [11:0] CMD = 12'h0C;
  localparam logic [11:0] STATUS0 = 12'h10;
  localparam logic [11:0] STATUS1 = 12'h14;
  localparam logic [11:0] STATUS2 = 12'h18;
  localparam logic [11:0] STATUS3 = 12'h1C;
  localparam logic [31:0] CFG0_RESET = 32'h4020_0C14;
  localparam logic [31:0] CFG1_RESET = 32'h2864_FC10;
  localparam logic [31:0] CFG2_RESET = 32'h0A08_0000;
  localparam logic [31:0] CFG0_MASK = 32'hFF7F_0F1F;
  localparam logic [31:0] CFG1_MASK = 32'hFFFF_FF1F;
  localparam logic [31:0] CFG2_MASK = 32'h1F0F_07FF;
  localparam logic [63:0] LTS_REAL = 64'h8624_67d9_37cc_48c2;
  localparam logic [63:0] LTS_IMAG = 64'h3084_fc1e_0f81_bde6;

  // Event codes
  localparam int END_NOSYNC = 0;
  localparam int START = 1;
  localparam int RESTART = 2;
  localparam int SYNC = 3;
  localparam int END_POWER = 4;
  localparam int END_LIMIT = 5;
  localparam int END_ABORT = 6;
  localparam int END_CUT = 7;

  // Core cycles per microsecond and ADC samples per microsecond at the nominal rate
  localparam int CYCLES_US = 160;
  localparam int SAMPLES_US = 20;

  // Weak packets of the long_offset run and the vectoring CORDIC's share of the carrier-offset error.
  // The default det_thr of 64 needs mag(C) of at least 288 on one antenna, and a full window gives
  // about 1.82 (g L)^2, so the weakest level that is captured at every antenna gain g from 0.85 is
  // 12.6 / 0.85 = 14.8. The last packet's sum S is 13 bits long, which the CORDIC scales up by one bit.
  localparam int WEAK_PACKETS = 7;
  localparam int WEAK_SPACING = 85 * SAMPLES_US;
  localparam real WEAK_LEVEL = 15.0;
  localparam real SCALE_LEVEL = 40.0;
  localparam real WEAK_SNR_DB = 30.0;
  localparam real OFFSET_BOUND_HZ = 3000.0;
  localparam real WEAK_OFFSET_BOUND_HZ = 5000.0;
  localparam real OFFSET_BOUND_LEVEL = 30.0;
  localparam real CORDIC_BOUND_HZ = 100.0;

  // Short trainings of the ends run, and the captures it aborts to take the END count past 512
  localparam int TRAIN_BURSTS = 120;
  localparam int TRAIN_ABORTS = 520;

  // Ports
  logic                    clk_core;
  logic                    rst_core_n;
  logic                    hclk;
  logic                    hresetn;
  logic [CHANNELS*48-1:0]  adc_data;
  logic [CHANNELS-1:0]     adc_valid;
  logic [CHANNELS-1:0]     dm_valid;
  logic [CHANNELS*16-1:0]  dm_i;
  logic [CHANNELS*16-1:0]  dm_q;
  logic [CHANNELS*12-1:0]  dm_weight;
  logic [CHANNELS*6-1:0]   dm_carrier;
  logic [CHANNELS-1:0]     dm_last;
  logic [CHANNELS-1:0]     mac_event_valid;
  logic [CHANNELS*3-1:0]   mac_event_code;
  logic [CHANNELS*8-1:0]   mac_event_metric;
  logic                    ahb_hsel;
  logic [11:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [31:0]             ahb_hwdata;
  logic                    ahb_hready;
  logic [31:0]             ahb_hrdata;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic                    bist_en;
  logic [3:0]              bist_sel;
  logic [7:0]              bist_addr;
  logic [63:0]             bist_din;
  logic [63:0]             bist_bm;
  logic                    bist_men;
  logic                    bist_wen;
  logic                    bist_ren;
  logic [63:0]             bist_dout;
  logic                    scan_en;
  logic                    scan_mode;
  logic [15:0]             scan_in;
  logic [15:0]             scan_out;

  // Clock timing, scaled from the core period
  real period_ns;
  real core_drive;
  real fabric_drive;
  real fabric_phase;

  // Override the channel count only where asked, since a synthesized netlist has no parameter left
`ifdef BBRX_SET_CHANNELS
  `BBRX_TOP #(.CHANNELS(CHANNELS)) dut (
`else
  `BBRX_TOP dut (
`endif
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .dm_valid(dm_valid),
    .dm_i(dm_i),
    .dm_q(dm_q),
    .dm_weight(dm_weight),
    .dm_carrier(dm_carrier),
    .dm_last(dm_last),
    .mac_event_valid(mac_event_valid),
    .mac_event_code(mac_event_code),
    .mac_event_metric(mac_event_metric),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bbrx_ahb_master ahb (
    .hclk(hclk),
    .drive_delay(fabric_drive),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  bbrx_model #(CHANNELS) model;
  bbrx_random rng;
  bbrx_random filler;
  bbrx_air air[CHANNELS];
  string test_name;
  string next_test;
  int seed;
  longint core_cycle;
  longint fabric_cycle;
  bit checking;
  bit read_phase;
  bit timing_check;
  bit verbose;
  int mismatches;
  int mismatch_limit;
  int watchdog_us;

  // Bench state per channel
  typedef struct packed {
    longint cycle;
    int code;
    int metric;
  } event_t;

  event_t events[LANES][$];
  bbrx_capture captures[LANES][$];
  bbrx_symbol partial[CHANNELS];
  int symbol_cycles;
  int adc_mode[CHANNELS];
  longint adc_next[CHANNELS];
  int adc_index[CHANNELS];
  int adc_gap[CHANNELS];
  int adc_gaps[LANES][$];
  longint adc_last_accept[CHANNELS];
  int adc_drops[CHANNELS];
  longint adc_cycle[LANES][];
  bit adc_counting[CHANNELS];
  logic [31:0] shadow[CHANNELS][3];

  // Drive every input to a known value from time zero
  task automatic initialize();
    clk_core = 1'b0;
    hclk = 1'b0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    adc_data = '0;
    adc_valid = '0;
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
    core_cycle = 0;
    fabric_cycle = 0;
    checking = 1'b0;
    read_phase = 1'b0;
    timing_check = 1'b1;
    verbose = $test$plusargs("verbose");
    mismatches = 0;
    mismatch_limit = 1;
    if ($value$plusargs("mismatches=%d", mismatch_limit))
      ;
    symbol_cycles = 0;
    watchdog_us = 500;
    period_ns = 6.25;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    core_drive = 0.16 * period_ns;
    fabric_drive = 0.16 * period_ns;
    fabric_phase = 0.272 * period_ns;
    for (int c = 0; c < CHANNELS; c++) begin
      adc_mode[c] = 0;
      adc_next[c] = 16 + 3 * c;
      adc_index[c] = 0;
      adc_gap[c] = 8;
      adc_last_accept[c] = -1000;
      adc_drops[c] = 0;
      adc_counting[c] = 1'b0;
      partial[c] = null;
      shadow[c][0] = CFG0_RESET;
      shadow[c][1] = CFG1_RESET;
      shadow[c][2] = CFG2_RESET;
    end
  endtask

  // Keep hclk at twice the core period, so that the order of edges is the
  // same for every +period_ns and no two edges coincide
  task automatic run_core_clock();
    #(period_ns / 2.0);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  task automatic run_fabric_clock();
    #(fabric_phase);
    forever begin
      hclk = 1'b1;
      #(period_ns);
      hclk = 1'b0;
      #(period_ns);
    end
  endtask

  // Step the model at every edge with the pin values before it
  always @(posedge clk_core) begin
    core_cycle++;
    if (model != null)
      model.core_edge(rst_core_n, scan_mode, adc_data, adc_valid, bist_en, bist_sel, bist_addr,
                      bist_din, bist_bm, bist_men, bist_wen, bist_ren);
  end

  always @(posedge hclk) begin
    fabric_cycle++;
    if (model != null)
      model.hclk_edge(hresetn, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
                      ahb_hready);
    if (!hresetn)
      read_phase = 1'b0;
    else if (ahb_hready)
      read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
  end

  always @(negedge rst_core_n)
    if (model != null)
      model.core_reset_fall();

  always @(negedge hresetn) begin
    read_phase = 1'b0;
    if (model != null)
      model.fabric_reset_fall();
  end

  // Note the sum S = C0 + C1 and the angle that the model takes for each estimate
  longint window_re[CHANNELS];
  longint window_im[CHANNELS];
  int window_theta[CHANNELS];
  bit window_pending[CHANNELS];

  always @(negedge clk_core)
    if (model != null)
      for (int c = 0; c < CHANNELS; c++) begin
        if (model.channel[c].step_pending && !window_pending[c]) begin
          window_re[c] = model.channel[c].corr_re[0] + model.channel[c].corr_re[1];
          window_im[c] = model.channel[c].corr_im[0] + model.channel[c].corr_im[1];
          window_theta[c] = model.channel[c].step_value;
        end
        window_pending[c] = model.channel[c].step_pending;
      end

  // Report progress
  function automatic void note(string message);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  task automatic fail(string message);
    $display("[%9.3f us] %s: BENCH FAIL %s", $realtime / 1000.0, test_name, message);
    $error("%s", message);
    $finish;
  endtask

  // Stop at the first mismatch, or after +mismatches=N of them when diagnosing
  task automatic mismatch(string domain, longint cycle, string port, logic [63:0] expected, logic [63:0] actual);
    $display("[%9.3f us] %s: MISMATCH %s cycle %0d port %s expected %h actual %h",
             $realtime / 1000.0, test_name, domain, cycle, port, expected, actual);
    mismatches++;
    if (mismatches >= mismatch_limit)
      fail($sformatf("%s differs from the model in %s cycle %0d", port, domain, cycle));
  endtask

  // Compare the core-domain outputs in every cycle
  always @(negedge clk_core) begin
    if (checking && model != null) begin
      if (dm_valid !== model.dm_valid)
        mismatch("core", core_cycle, "dm_valid", 64'(model.dm_valid), 64'(dm_valid));
      if (dm_i !== model.dm_i)
        mismatch("core", core_cycle, "dm_i", 64'(model.dm_i), 64'(dm_i));
      if (dm_q !== model.dm_q)
        mismatch("core", core_cycle, "dm_q", 64'(model.dm_q), 64'(dm_q));
      if (dm_weight !== model.dm_weight)
        mismatch("core", core_cycle, "dm_weight", 64'(model.dm_weight), 64'(dm_weight));
      if (dm_carrier !== model.dm_carrier)
        mismatch("core", core_cycle, "dm_carrier", 64'(model.dm_carrier), 64'(dm_carrier));
      if (dm_last !== model.dm_last)
        mismatch("core", core_cycle, "dm_last", 64'(model.dm_last), 64'(dm_last));
      if (mac_event_valid !== model.mac_event_valid)
        mismatch("core", core_cycle, "mac_event_valid", 64'(model.mac_event_valid), 64'(mac_event_valid));
      if (mac_event_code !== model.mac_event_code)
        mismatch("core", core_cycle, "mac_event_code", 64'(model.mac_event_code), 64'(mac_event_code));
      if (mac_event_metric !== model.mac_event_metric)
        mismatch("core", core_cycle, "mac_event_metric", 64'(model.mac_event_metric), 64'(mac_event_metric));
      if (model.bist_dout_known && bist_dout !== model.bist_dout)
        mismatch("core", core_cycle, "bist_dout", model.bist_dout, bist_dout);
      // Once the chains are stitched, scan_out shows each chain's last flop in functional mode, so only its being known is checked
      if ($isunknown(scan_out))
        mismatch("core", core_cycle, "scan_out", 64'(model.scan_out), 64'(scan_out));
    end
    if (checking)
      watch_outputs();
  end

  // Compare the fabric-domain outputs in every cycle, and the read data in
  // the cycle that ends a read data phase
  always @(negedge hclk) begin
    if (checking && model != null) begin
      if (ahb_hreadyout !== model.ahb_hreadyout)
        mismatch("hclk", fabric_cycle, "ahb_hreadyout", 64'(model.ahb_hreadyout), 64'(ahb_hreadyout));
      if (ahb_hresp !== model.ahb_hresp)
        mismatch("hclk", fabric_cycle, "ahb_hresp", 64'(model.ahb_hresp), 64'(ahb_hresp));
      if (read_phase && model.ahb_hreadyout && ahb_hrdata !== model.ahb_hrdata)
        mismatch("hclk", fabric_cycle, "ahb_hrdata", 64'(model.ahb_hrdata), 64'(ahb_hrdata));
    end
  end

  // Collect events, captures and symbols from the design's own outputs
  function automatic int expected_carrier(int position);
    return (position < 26) ? position + 1 : position - 52;
  endfunction

  task automatic watch_outputs();
    for (int c = 0; c < CHANNELS; c++) begin
      if (mac_event_valid[c] === 1'b1)
        take_event(c, int'(mac_event_code[3 * c +: 3]), int'(mac_event_metric[8 * c +: 8]));
      if (dm_valid[c] === 1'b1)
        take_output(c);
    end
  endtask

  // Test a handle for null apart from its fields, because the simulator may
  // evaluate both sides of a logical AND
  function automatic bit is_open(bbrx_capture capture);
    if (capture == null)
      return 1'b0;
    return !capture.ended;
  endfunction

  function automatic bit is_receiving(bbrx_capture capture);
    if (!is_open(capture))
      return 1'b0;
    return capture.synced;
  endfunction

  task automatic take_event(int c, int code, int metric);
    event_t item;
    bbrx_capture capture;
    item.cycle = core_cycle;
    item.code = code;
    item.metric = metric;
    events[c].push_back(item);
    capture = captures[c].size() > 0 ? captures[c][$] : null;
    case (code)
      START, RESTART: begin
        if (code == START && is_open(capture))
          fail($sformatf("channel %0d START while a capture is open", c));
        if (code == RESTART && !is_open(capture))
          fail($sformatf("channel %0d RESTART with no open capture", c));
        if (is_open(capture))
          capture.restarted = 1'b1;
        capture = new();
        capture.channel = c;
        capture.start_cycle = core_cycle;
        capture.start_code = code;
        capture.start_metric = metric;
        capture.backoff = int'(shadow[c][0][22:16]);
        captures[c].push_back(capture);

        // Drop the old packet's unfinished symbol, since its outputs stop a
        // cycle after the decision
        partial[c] = null;
        if (code == START)
          note($sformatf("channel %0d START metric %0d", c, metric));
        else
          note($sformatf("channel %0d RESTART metric %0d", c, metric));
      end
      SYNC: begin
        if (!is_open(capture) || is_receiving(capture))
          fail($sformatf("channel %0d SYNC outside a capture in SYNC", c));
        check_evaluation_time(c, capture);
        capture.synced = 1'b1;
        capture.sync_cycle = core_cycle;
        capture.sync_metric = metric;
        note($sformatf("channel %0d SYNC metric %0d", c, metric));
      end
      default: begin
        if (!is_open(capture))
          fail($sformatf("channel %0d END code %0d with no open capture", c, code));
        capture.ended = 1'b1;
        capture.end_cycle = core_cycle;
        capture.end_code = code;
        capture.end_metric = metric;
        note($sformatf("channel %0d END code %0d metric %0d after %0d symbols", c, code, metric,
                       capture.symbols.size()));
        if (code == END_NOSYNC && capture.synced)
          fail($sformatf("channel %0d NOSYNC after SYNC", c));
        if (code == END_NOSYNC)
          check_evaluation_time(c, capture);
        if (code >= END_POWER && code <= END_ABORT && metric < 255 && capture.symbols.size() != metric)
          fail($sformatf("channel %0d END reports %0d framed symbols but %0d reached the outputs",
                         c, metric, capture.symbols.size()));
        if (code == END_CUT && capture.symbols.size() > metric)
          fail($sformatf("channel %0d CUT reports %0d framed symbols but %0d were delivered",
                         c, metric, capture.symbols.size()));
        if (code != END_CUT && partial[c] != null)
          fail($sformatf("channel %0d END with a partial symbol of %0d outputs", c, partial[c].count));
        partial[c] = null;
      end
    endcase
  endtask

  // Cycles from a decision to its window evaluation at the nominal rate, with
  // the backoff in force at the decision
  function automatic int evaluation_distance(bbrx_capture capture);
    int backoff;
    backoff = capture.backoff;
    if (backoff < 4)
      backoff = 4;
    return 16 * (backoff + 297);
  endfunction

  // The window is evaluated a fixed time after the decision at the nominal rate
  task automatic check_evaluation_time(int c, bbrx_capture capture);
    longint expected;
    expected = evaluation_distance(capture);
    if (timing_check && core_cycle - capture.start_cycle != expected)
      fail($sformatf("channel %0d window evaluated %0d cycles after the decision, expected %0d", c,
                     core_cycle - capture.start_cycle, expected));
  endtask

  task automatic take_output(int c);
    bbrx_capture capture;
    int carrier;
    int position;
    capture = captures[c].size() > 0 ? captures[c][$] : null;
    if (!is_receiving(capture))
      fail($sformatf("channel %0d output outside a synchronized packet", c));
    carrier = int'($signed(dm_carrier[6 * c +: 6]));
    if (partial[c] != null && carrier == 1)
      fail($sformatf("channel %0d symbol cut after %0d outputs", c, partial[c].count));
    if (partial[c] == null) begin
      partial[c] = new();
      partial[c].channel = c;
      partial[c].first_cycle = core_cycle;
      partial[c].count = 0;
    end
    position = partial[c].count;
    if (carrier != expected_carrier(position))
      fail($sformatf("channel %0d output %0d of a symbol has carrier %0d", c, position, carrier));
    if (dm_last[c] !== (position == 51))
      fail($sformatf("channel %0d dm_last %b on output %0d", c, dm_last[c], position));
    partial[c].carrier[position] = carrier;
    partial[c].zr[position] = int'($signed(dm_i[16 * c +: 16]));
    partial[c].zi[position] = int'($signed(dm_q[16 * c +: 16]));
    partial[c].weight[position] = int'(dm_weight[12 * c +: 12]);
    partial[c].count++;
    if (partial[c].count == 52) begin
      if (capture.symbols.size() > 0) begin
        longint gap;
        gap = partial[c].first_cycle - capture.symbols[$].first_cycle;
        if (gap > symbol_cycles)
          symbol_cycles = int'(gap);
      end
      capture.symbols.push_back(partial[c]);
      if (verbose)
        note($sformatf("channel %0d symbol %0d from cycle %0d", c, capture.symbols.size() - 1,
                       partial[c].first_cycle));
      partial[c] = null;
    end
  endtask

  // Drive the ADC ports just after each edge
  always @(posedge clk_core) begin
    #(core_drive);
    for (int c = 0; c < CHANNELS; c++)
      drive_adc(c);
  end

  function automatic void drive_adc(int c);
    logic [47:0] word;
    logic valid;
    longint unsigned junk;
    junk = filler.next();
    valid = 1'b0;
    word = junk[47:0];
    if (adc_mode[c] != 0 && core_cycle >= adc_next[c]) begin
      valid = 1'b1;
      word = air[c].word(adc_index[c]);
      if (adc_index[c] < adc_cycle[c].size())
        adc_cycle[c][adc_index[c]] = core_cycle;
      adc_index[c]++;
      if (adc_gaps[c].size() > 0)
        adc_next[c] = core_cycle + adc_gaps[c].pop_front();
      else
        adc_next[c] = core_cycle + adc_gap[c];
      if (adc_counting[c]) begin
        if (core_cycle - adc_last_accept[c] >= 8)
          adc_last_accept[c] = core_cycle;
        else
          adc_drops[c]++;
      end
    end
    adc_valid[c] = valid;
    adc_data[48 * c +: 48] = word;
  endfunction

  // Wait helpers, each ending just after an edge of its clock
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(core_drive);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge hclk);
    #(fabric_drive);
  endtask

  task automatic wait_sample(int c, int index);
    while (adc_index[c] < index)
      core_cycles(1);
  endtask

  function automatic logic [11:0] base(int c);
    return 12'h100 * (c + 1);
  endfunction

  // Register access through the bus master
  function automatic string response_name(logic error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0,
                           logic [2:0] size = 3'd2);
    logic error;
    ahb.write(addr, data, error, size);
    if (error !== expect_error)
      fail($sformatf("write of %h to %h answered %s", data, addr, response_name(error)));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0,
                          input logic [2:0] size = 3'd2);
    logic error;
    ahb.read(addr, data, error, size);
    if (error !== expect_error)
      fail($sformatf("read of %h answered %s", addr, response_name(error)));
  endtask

  task automatic configure(int c, logic [31:0] cfg0, logic [31:0] cfg1, logic [31:0] cfg2);
    reg_write(base(c) + CFG0, cfg0);
    reg_write(base(c) + CFG1, cfg1);
    reg_write(base(c) + CFG2, cfg2);
    shadow[c][0] = cfg0 & CFG0_MASK;
    shadow[c][1] = cfg1 & CFG1_MASK;
    shadow[c][2] = cfg2 & CFG2_MASK;
  endtask

  function automatic logic [31:0] make_cfg0(bit enable, int dc_shift, int plateau, int backoff, int det_thr);
    return {8'(det_thr), 1'b0, 7'(backoff), 4'b0, 4'(plateau), 3'b0, 4'(dc_shift), enable};
  endfunction

  function automatic logic [31:0] make_cfg1(int margin, int lts_offset, int end_thr, int end_time);
    return {8'(end_time), 8'(end_thr), 8'(lts_offset), 3'b0, 5'(margin)};
  endfunction

  function automatic logic [31:0] make_cfg2(int max_symbols, int out_shift, int weight_shift);
    return {3'b0, 5'(weight_shift), 4'b0, 4'(out_shift), 5'b0, 11'(max_symbols)};
  endfunction

  // Wait until the fabric side sees the core out of reset
  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(GSTATUS, value);
      polls++;
      if (polls > 100)
        fail("GSTATUS shows the core in reset");
    end while (value[0]);
  endtask

  // Wait until the configuration has crossed and the status loop has renewed
  task automatic settle_config();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(GSTATUS, value);
      polls++;
      if (polls > 400)
        fail($sformatf("GSTATUS stays at %h", value));
    end while (value[1:0] != 2'b00);
    fabric_cycles(80);
  endtask

  task automatic check_signature(int c);
    logic [31:0] word[3];
    logic [31:0] status;
    logic [15:0] signature;
    for (int r = 0; r < 3; r++)
      reg_read(base(c) + 4 * r, word[r]);
    reg_read(base(c) + STATUS0, status);
    signature = '0;
    for (int r = 0; r < 3; r++)
      signature ^= word[r][15:0] ^ word[r][31:16];
    if (status[31:16] !== signature)
      fail($sformatf("channel %0d signature %h but the reads give %h (%h %h %h)", c, status[31:16],
                     signature, word[0], word[1], word[2]));
  endtask

  // Start both domains from reset and enable the channels
  task automatic power_up(logic [31:0] cfg0[CHANNELS], logic [31:0] cfg1[CHANNELS], logic [31:0] cfg2[CHANNELS]);
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++)
      adc_mode[c] = 1;
    fabric_cycles(4);
    checking = 1'b1;
    hresetn = 1'b1;
    core_cycles(3);
    rst_core_n = 1'b1;
    wait_core_ready();
    reg_read(PARAM, value);
    if (value !== 32'(CHANNELS))
      fail($sformatf("PARAM reads %h but the bench is built for %0d channels", value, CHANNELS));
    for (int c = 0; c < CHANNELS; c++)
      configure(c, cfg0[c], cfg1[c], cfg2[c]);
    settle_config();
    note("configured");
  endtask

  task automatic default_power_up();
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      cfg0[c] = CFG0_RESET | 32'h1;
      cfg1[c] = CFG1_RESET;
      cfg2[c] = CFG2_RESET;
    end
    power_up(cfg0, cfg1, cfg2);
  endtask

  // Scene helpers
  function automatic void random_gains(output real gain_re[2], output real gain_im[2]);
    for (int a = 0; a < 2; a++) begin
      real magnitude;
      real angle;
      magnitude = 0.85 + 0.15 * rng.uniform();
      angle = 2.0 * PI * rng.uniform();
      gain_re[a] = magnitude * $cos(angle);
      gain_im[a] = magnitude * $sin(angle);
    end
  endfunction

  function automatic bbrx_packet place(int c, int data_symbols, int start, real level, real offset_hz,
                                       int limit = -1);
    bbrx_packet packet;
    real gain_re[2];
    real gain_im[2];
    packet = new(data_symbols, rng);
    random_gains(gain_re, gain_im);
    air[c].add_packet(packet, start, level, offset_hz, gain_re, gain_im, 2.0 * PI * rng.uniform(), limit);
    return packet;
  endfunction

  function automatic void make_air(int samples);
    for (int c = 0; c < CHANNELS; c++) begin
      air[c] = new(samples);
      adc_cycle[c] = new[samples];
    end
  endfunction

  function automatic void finish_air(real noise_rms[CHANNELS]);
    for (int c = 0; c < CHANNELS; c++) begin
      air[c].add_noise(noise_rms[c], rng);
      air[c].quantize();
    end
  endfunction

  // Find the capture that a packet's short training started, failing a number
  // of core cycles after the packet's first sample
  task automatic find_capture(int c, int start, int timeout, output int index);
    longint deadline;
    longint first;
    longint last;
    wait_sample(c, start + 1);
    deadline = core_cycle + timeout;
    first = adc_cycle[c][start];
    last = first + 17 * CYCLES_US;
    index = -1;
    while (index < 0) begin
      for (int n = 0; n < captures[c].size(); n++)
        if (index < 0 && captures[c][n].start_cycle >= first && captures[c][n].start_cycle <= last)
          index = n;
      if (index < 0) begin
        if (core_cycle > deadline || core_cycle > last + 100)
          fail($sformatf("channel %0d found no packet at ADC sample %0d", c, start));
        core_cycles(1);
      end
    end
  endtask

  // Capture waits, failing after a number of core cycles
  task automatic wait_captures(int c, int count, int timeout);
    longint deadline;
    deadline = core_cycle + timeout;
    while (captures[c].size() < count) begin
      if (core_cycle > deadline)
        fail($sformatf("channel %0d has %0d captures, expected %0d", c, captures[c].size(), count));
      core_cycles(1);
    end
  endtask

  task automatic wait_synced(int c, int index, int timeout);
    longint deadline;
    deadline = core_cycle + timeout;
    wait_captures(c, index + 1, timeout);
    while (!captures[c][index].synced) begin
      if (core_cycle > deadline || captures[c][index].ended || captures[c].size() > index + 1)
        fail($sformatf("channel %0d capture %0d did not synchronize", c, index));
      core_cycles(1);
    end
  endtask

  task automatic wait_ended(int c, int index, int timeout);
    longint deadline;
    deadline = core_cycle + timeout;
    wait_captures(c, index + 1, timeout);
    while (!captures[c][index].ended) begin
      if (core_cycle > deadline || captures[c].size() > index + 1)
        fail($sformatf("channel %0d capture %0d did not end", c, index));
      core_cycles(1);
    end
  endtask

  task automatic wait_symbols(int c, int index, int count, int timeout);
    longint deadline;
    deadline = core_cycle + timeout;
    wait_captures(c, index + 1, timeout);
    while (captures[c][index].symbols.size() < count) begin
      if (core_cycle > deadline || captures[c].size() > index + 1 || captures[c][index].ended)
        fail($sformatf("channel %0d capture %0d delivered %0d symbols, expected %0d", c, index,
                       captures[c][index].symbols.size(), count));
      core_cycles(1);
    end
  endtask

  // Check the constellation error of every data symbol of a capture
  task automatic check_constellation(int c, int index, bbrx_packet packet, int scale_shift);
    bbrx_capture capture;
    real worst;
    capture = captures[c][index];
    worst = -99.0;
    if (capture.symbols.size() < packet.symbols)
      fail($sformatf("channel %0d delivered %0d of %0d symbols", c, capture.symbols.size(), packet.symbols));
    for (int s = 1; s < packet.symbols; s++) begin
      real error_db;
      error_db = symbol_error_db(capture.symbols[s], packet, s, scale_shift);
      if (error_db > worst)
        worst = error_db;
      if (error_db > -18.0)
        fail($sformatf("channel %0d data symbol %0d has %.1f dB of constellation error, above -18 dB",
                       c, s - 1, error_db));
    end
    note($sformatf("channel %0d worst constellation error %.1f dB over %0d data symbols", c, worst,
                   packet.data_symbols));
  endtask

  // Read the carrier-offset estimate of a channel in Hz
  task automatic read_offset(int c, output real offset_hz);
    logic [31:0] value;
    reg_read(base(c) + STATUS3, value);
    offset_hz = real'($signed(value[15:0])) * BASE_RATE / 1048576.0;
  endtask

  // Compare the event counters with the events seen on the port, allowing
  // for events younger than the status loop
  function automatic int count_kind(int c, int kind, longint limit);
    int count;
    count = 0;
    for (int n = 0; n < events[c].size(); n++)
      if (events[c][n].cycle < limit &&
          (kind == 3 ? (events[c][n].code == END_NOSYNC || events[c][n].code >= END_POWER)
                     : events[c][n].code == kind + 1))
        count++;
    return count;
  endfunction

  task automatic check_counters(int c);
    logic [31:0] status1;
    logic [31:0] status2;
    int counter[4];
    longint now;
    now = core_cycle;
    reg_read(base(c) + STATUS1, status1);
    reg_read(base(c) + STATUS2, status2);
    counter = '{int'(status1[15:0]), int'(status1[31:16]), int'(status2[15:0]), int'(status2[31:16])};
    for (int kind = 0; kind < 4; kind++)
      if (counter[kind] < count_kind(c, kind, now - CYCLES_US) || counter[kind] > count_kind(c, kind, now + 1000))
        fail($sformatf("channel %0d counters %h %h disagree with the events seen", c, status1, status2));
  endtask

  // Close every open capture at a core reset, which drops them silently
  always @(negedge rst_core_n)
    for (int c = 0; c < CHANNELS; c++) begin
      if (captures[c].size() > 0 && !captures[c][$].ended) begin
        captures[c][$].ended = 1'b1;
        captures[c][$].end_code = -1;
        captures[c][$].end_cycle = core_cycle;
      end
      partial[c] = null;
      events[c].delete();
    end

  // Assert the core reset between edges and release it after a length in core cycles
  task automatic pulse_core_reset(real length_cycles);
    #((0.05 + 0.9 * rng.uniform()) * period_ns);
    rst_core_n = 1'b0;
    #(length_cycles * period_ns);
    rst_core_n = 1'b1;
  endtask

  // Assert the fabric reset between edges and release it after the given hclk edge count
  task automatic pulse_fabric_reset(int edges);
    #((0.05 + 1.8 * rng.uniform()) * period_ns);
    hresetn = 1'b0;
    repeat (edges) @(posedge hclk);
    #(fabric_drive);
    hresetn = 1'b1;
  endtask

  function automatic logic [31:0] random_config(int r, bit enable);
    logic [31:0] value;
    value = 32'(rng.next());
    case (r)
      0: value = make_cfg0(enable, rng.range(0, 15), rng.range(8, 15), rng.range(0, 127), rng.range(56, 96));
      1: value = make_cfg1(rng.range(0, 20), rng.range(-8, 4), rng.range(90, 110), rng.range(0, 60));
      default: value = make_cfg2(rng.range(0, 3) == 0 ? rng.range(1, 8) : 0, rng.range(7, 9), rng.range(9, 11));
    endcase
    return value | (32'(rng.next()) & ~cfg_mask(r));
  endfunction

  function automatic logic [31:0] cfg_mask(int r);
    return (r == 0) ? CFG0_MASK : (r == 1) ? CFG1_MASK : CFG2_MASK;
  endfunction

  function automatic void default_config(output logic [31:0] cfg0[CHANNELS], output logic [31:0] cfg1[CHANNELS],
                                         output logic [31:0] cfg2[CHANNELS]);
    for (int c = 0; c < CHANNELS; c++) begin
      cfg0[c] = CFG0_RESET | 32'h1;
      cfg1[c] = CFG1_RESET;
      cfg2[c] = CFG2_RESET;
    end
  endfunction

  // Throughput and activity with every channel loaded
  task automatic test_workload();
    bbrx_packet packet[CHANNELS];
    int start[CHANNELS];
    real noise[CHANNELS];
    make_air(155 * SAMPLES_US);
    for (int c = 0; c < CHANNELS; c++) begin
      start[c] = (2 + 3 * c) * SAMPLES_US + c;
      packet[c] = place(c, 9, start[c], 300.0 + 110.0 * c, 35.0e3 - 41.0e3 * c);
      noise[c] = noise_for_snr(300.0 + 110.0 * c, 30.0);
      air[c].dc = '{4 - 9 * c, 2 * c - 3};
    end
    finish_air(noise);
    default_power_up();

    for (int c = 0; c < CHANNELS; c++) begin
      int index;
      find_capture(c, start[c], 20 * CYCLES_US, index);
      wait_symbols(c, index, packet[c].symbols, 150 * CYCLES_US);
      if (captures[c][index].start_code != START)
        fail($sformatf("channel %0d capture began with code %0d", c, captures[c][index].start_code));
    end
    fabric_cycles(80);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] value;
      check_counters(c);
      reg_read(base(c) + STATUS0, value);
      reg_read(base(c) + STATUS3, value);
    end

    // Require every channel's symbols to overlap channel 0's, so that the interval is measured with all busy
    for (int c = 1; c < CHANNELS; c++) begin
      int first;
      int other;
      find_capture(0, start[0], 20 * CYCLES_US, first);
      find_capture(c, start[c], 20 * CYCLES_US, other);
      if (captures[c][other].symbols[0].first_cycle > captures[0][first].symbols[$].first_cycle ||
          captures[0][first].symbols[0].first_cycle > captures[c][other].symbols[$].first_cycle)
        fail($sformatf("channel %0d received its symbols apart from channel 0's", c));
    end
    if (symbol_cycles == 0 || symbol_cycles > 1280)
      fail($sformatf("symbol interval %0d cycles, limit 1280", symbol_cycles));
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
  endtask

  // A long packet at a large carrier offset, across three buffer wraps
  task automatic test_long_offset();
    bbrx_packet packet[CHANNELS];
    real noise[CHANNELS];
    int start[CHANNELS];
    real offset[3];
    offset = '{200.0e3, -190.0e3, 150.0e3};
    make_air(205 * SAMPLES_US);
    for (int c = 0; c < CHANNELS; c++) begin
      start[c] = 2 * SAMPLES_US + 7 * c;
      packet[c] = place(c, 15, start[c], 300.0 - 10.0 * c, offset[c]);
      noise[c] = noise_for_snr(300.0 - 10.0 * c, 30.0);
    end
    finish_air(noise);
    default_power_up();

    for (int c = 0; c < CHANNELS; c++) begin
      int index;
      find_capture(c, start[c], 20 * CYCLES_US, index);
      wait_symbols(c, index, packet[c].symbols, 205 * CYCLES_US);
      check_constellation(c, index, packet[c], -2);
      wait_ended(c, index, 20 * CYCLES_US);
    end
    check_weak_offsets();
  endtask

  // Receive weak packets at small offsets of both signs and near the largest
  // step, and check each estimate read from STATUS3 against the packet's
  // offset and against the angle of the sum that it was taken from
  task automatic check_weak_offsets();
    real offset[WEAK_PACKETS];
    real level[WEAK_PACKETS];
    int start[WEAK_PACKETS];
    real noise[CHANNELS];
    real weakest;
    real worst_offset;
    real worst_cordic;
    offset = '{3.0e3, -4.0e3, 120.0e3, -150.0e3, 295.0e3, -300.0e3, -20.0e3};
    weakest = WEAK_LEVEL;
    if ($value$plusargs("weak_level=%f", weakest))
      ;
    level = '{weakest, weakest, weakest, weakest, weakest, weakest, SCALE_LEVEL};

    // Move to a quiet air of its own, because the long packet's noise floor would hide these packets
    make_air(WEAK_PACKETS * WEAK_SPACING + 10 * SAMPLES_US);
    for (int k = 0; k < WEAK_PACKETS; k++) begin
      start[k] = 2 * SAMPLES_US + k * WEAK_SPACING;
      for (int c = 0; c < CHANNELS; c++)
        void'(place(c, 0, start[k] + c, level[k], offset[k]));
    end
    for (int c = 0; c < CHANNELS; c++)
      noise[c] = noise_for_snr(weakest, WEAK_SNR_DB);
    finish_air(noise);
    watchdog_us = int'($realtime / 1000.0) + WEAK_PACKETS * WEAK_SPACING / SAMPLES_US + 100;
    @(negedge clk_core);
    for (int c = 0; c < CHANNELS; c++)
      adc_index[c] = 0;
    note($sformatf("%0d weak packets at RMS level %.2f with %.0f dB SNR, then one at %.1f", WEAK_PACKETS - 1, weakest,
                   WEAK_SNR_DB, SCALE_LEVEL));

    worst_offset = 0.0;
    worst_cordic = 0.0;
    for (int k = 0; k < WEAK_PACKETS; k++)
      for (int c = 0; c < CHANNELS; c++) begin
        int index;
        logic [31:0] value;
        real estimate;
        real offset_error;
        real cordic_error;
        real bound;
        longint largest;
        bound = (level[k] < OFFSET_BOUND_LEVEL) ? WEAK_OFFSET_BOUND_HZ : OFFSET_BOUND_HZ;
        find_capture(c, start[k] + c, 20 * CYCLES_US, index);
        if (captures[c][index].start_code != START)
          fail($sformatf("channel %0d weak packet %0d began with code %0d", c, k, captures[c][index].start_code));
        wait_synced(c, index, 45 * CYCLES_US);

        // Read the estimate once the status loop has renewed; the bus check compares the read data with the model
        fabric_cycles(100);
        reg_read(base(c) + STATUS3, value);
        estimate = real'($signed(value[15:0])) * BASE_RATE / 1048576.0;
        if (int'($signed(value[15:0])) != window_theta[c])
          fail($sformatf("channel %0d weak packet %0d: STATUS3 step %0d is not the estimate %0d of this packet", c, k,
                         $signed(value[15:0]), window_theta[c]));

        // Measure the CORDIC's share against the exact angle of S, in Hz over the 16-sample lag
        cordic_error = real'($signed(value[15:0])) -
                       $atan2(real'(window_im[c]), real'(window_re[c])) * 65536.0 / (2.0 * PI);
        if (cordic_error >= 32768.0)
          cordic_error -= 65536.0;
        if (cordic_error < -32768.0)
          cordic_error += 65536.0;
        cordic_error = cordic_error * BASE_RATE / 16.0 / 65536.0;
        offset_error = estimate - offset[k];
        largest = (window_re[c] < 0) ? -window_re[c] : window_re[c];
        if (window_im[c] > largest || -window_im[c] > largest)
          largest = (window_im[c] < 0) ? -window_im[c] : window_im[c];
        note($sformatf("channel %0d weak packet %0d: level %.1f, metric %0d, max(|Sr|, |Si|) %0d, estimate %.3f kHz for %.1f kHz, error %.3f kHz, CORDIC %.3f kHz",
                       c, k, level[k], captures[c][index].start_metric, largest, estimate / 1.0e3, offset[k] / 1.0e3,
                       offset_error / 1.0e3, cordic_error / 1.0e3));
        if (offset_error < 0.0)
          offset_error = -offset_error;
        if (cordic_error < 0.0)
          cordic_error = -cordic_error;
        if (offset_error > worst_offset)
          worst_offset = offset_error;
        if (cordic_error > worst_cordic)
          worst_cordic = cordic_error;
        if (offset_error > bound)
          fail($sformatf("channel %0d weak packet %0d: estimate %.0f Hz is more than %.0f Hz from %.0f Hz", c, k,
                         estimate, bound, offset[k]));
        if (cordic_error > CORDIC_BOUND_HZ)
          fail($sformatf("channel %0d weak packet %0d: the CORDIC's angle is %.0f Hz from that of S, more than %.0f Hz",
                         c, k, cordic_error, CORDIC_BOUND_HZ));
        wait_ended(c, index, 60 * CYCLES_US);
      end
    note($sformatf("weak packets: worst offset error %.3f kHz (bound %.1f below level %.0f, %.1f from it), worst CORDIC share %.3f kHz (bound %.1f)",
                   worst_offset / 1.0e3, WEAK_OFFSET_BOUND_HZ / 1.0e3, OFFSET_BOUND_LEVEL, OFFSET_BOUND_HZ / 1.0e3,
                   worst_cordic / 1.0e3, CORDIC_BOUND_HZ / 1.0e3));
  endtask

  // A stronger packet arriving during another, from the case file
  task automatic test_restart();
    logic [31:0] words[0:127];
    int cases;
    int resets[4];
    int channel[8];
    int first_start[8];
    int arrival[8];
    int group[8];
    int margin[8];
    bit [3:0] flags[8];
    int second_offset[8];
    bit noise_set[CHANNELS];
    real noise[CHANNELS];
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    string file;

    file = "tests/cases/restart.memh";

    // Take the cases of two channels where the design has them
    if (CHANNELS > 1)
      file = "tests/cases/restart_2ch.memh";
    foreach (words[n])
      words[n] = '0;
    $readmemh(file, words);
    cases = int'(words[0]);
    for (int r = 0; r < 4; r++)
      resets[r] = int'(words[1 + r]);
    if (cases < 1 || cases > 8)
      fail($sformatf("%s is missing or holds no case", file));

    // Build the scene from the cases alone, whatever +seed says
    rng = new(longint'(words[5 + 9]));
    make_air(400 * SAMPLES_US);
    for (int c = 0; c < CHANNELS; c++)
      noise_set[c] = 1'b0;
    for (int k = 0; k < cases; k++) begin
      logic [31:0] w[12];
      bbrx_random case_rng;
      bbrx_packet first;
      bbrx_packet second;
      real gain_re[2];
      real gain_im[2];
      for (int n = 0; n < 12; n++)
        w[n] = words[5 + 12 * k + n];
      channel[k] = int'(w[0]);
      first_start[k] = int'(w[1]);
      arrival[k] = int'(w[2]);
      second_offset[k] = $signed(w[6]);
      margin[k] = int'(w[10]);
      flags[k] = w[11][3:0];
      group[k] = 0;
      for (int r = 0; r < 4; r++)
        if (resets[r] != 0 && first_start[k] >= resets[r])
          group[k] = r + 1;
      if (channel[k] >= CHANNELS)
        fail($sformatf("restart case %0d names channel %0d", k, channel[k]));
      case_rng = new(longint'(w[9]));

      // Cut the first packet where the second begins, so that the estimate
      // sees the second packet's short training and noise only, unless the
      // case keeps both
      first = new(1, case_rng);
      random_gains(gain_re, gain_im);
      air[channel[k]].add_packet(first, first_start[k], real'(w[3]), real'($signed(w[5])), gain_re, gain_im,
                                 2.0 * PI * case_rng.uniform(), flags[k][1] ? -1 : arrival[k]);
      second = new(int'(w[7]), case_rng);
      random_gains(gain_re, gain_im);
      air[channel[k]].add_packet(second, first_start[k] + arrival[k], real'(w[4]), real'($signed(w[6])),
                                 gain_re, gain_im, 2.0 * PI * case_rng.uniform());
      if (!noise_set[channel[k]]) begin
        noise[channel[k]] = noise_for_snr(real'(w[4]), real'(w[8]));
        noise_set[channel[k]] = 1'b1;
      end
      note($sformatf("case %0d: channel %0d, second packet %.2f us in, %0d Hz after %0d Hz, levels %0d and %0d",
                     k, channel[k], real'(arrival[k]) / SAMPLES_US, second_offset[k], $signed(w[5]), w[3], w[4]));
    end
    for (int c = 0; c < CHANNELS; c++)
      if (!noise_set[c])
        noise[c] = 1.0;
    finish_air(noise);

    default_config(cfg0, cfg1, cfg2);
    for (int k = 0; k < cases; k++)
      if (group[k] == 0)
        cfg1[channel[k]] = (CFG1_RESET & ~32'h1F) | 32'(margin[k]);
    power_up(cfg0, cfg1, cfg2);

    // Check each group of cases, with a core reset before each later group
    for (int g = 0; g < 5; g++) begin
      if (g > 0) begin
        if (resets[g - 1] == 0)
          break;
        wait_sample(0, resets[g - 1]);
        note($sformatf("core reset before case group %0d", g));
        pulse_core_reset(40.0);
        wait_core_ready();
        for (int k = 0; k < cases; k++)
          if (group[k] == g)
            reg_write(base(channel[k]) + CFG1, (CFG1_RESET & ~32'h1F) | 32'(margin[k]));
        settle_config();
      end
      for (int k = 0; k < cases; k++)
        if (group[k] == g)
          check_restart_case(k, channel[k], first_start[k], arrival[k], second_offset[k], flags[k]);
    end
  endtask

  // Check one case: START, RESTART during the second packet's short
  // training, SYNC, the carrier-offset bound and, as the flags ask, the first
  // symbol, a decision in the evaluation cycle and another channel in
  // mid-packet at the RESTART
  task automatic check_restart_case(int k, int c, int first_start, int arrival, int offset, bit [3:0] flags);
    longint distance;
    int first_capture;
    int second_capture;
    real offset_hz;
    find_capture(c, first_start, 20 * CYCLES_US, first_capture);
    if (captures[c][first_capture].start_code != START)
      fail($sformatf("case %0d: the first packet gave code %0d, not START", k, captures[c][first_capture].start_code));
    find_capture(c, first_start + arrival, arrival / SAMPLES_US * CYCLES_US + 20 * CYCLES_US, second_capture);
    if (captures[c][second_capture].start_code != RESTART || second_capture != first_capture + 1)
      fail($sformatf("case %0d: the second packet gave code %0d, not RESTART", k,
                     captures[c][second_capture].start_code));
    distance = captures[c][second_capture].start_cycle - captures[c][first_capture].start_cycle;
    note($sformatf("case %0d: RESTART %0d cycles after the first decision", k, distance));
    if (flags[2] && distance != evaluation_distance(captures[c][first_capture]))
      fail($sformatf("case %0d: RESTART %0d cycles after the first decision misses the evaluation cycle", k, distance));
    if (flags[3])
      check_other_busy(k, c, captures[c][second_capture].start_cycle);
    wait_synced(c, second_capture, 45 * CYCLES_US);

    // Read the estimate once the status loop has renewed
    fabric_cycles(100);
    read_offset(c, offset_hz);
    note($sformatf("case %0d: estimate %.0f Hz for an offset of %0d Hz", k, offset_hz, offset));
    if (offset_hz - offset > 3000.0 || offset - offset_hz > 3000.0)
      fail($sformatf("case %0d: carrier-offset estimate %.0f Hz is more than 3 kHz from %0d Hz", k, offset_hz, offset));
    if (flags[0]) begin
      wait_symbols(c, second_capture, 1, 40 * CYCLES_US);
      note($sformatf("case %0d: first symbol of the new packet delivered", k));
    end
  endtask

  // Fail unless another channel has a capture open in the given cycle
  task automatic check_other_busy(int k, int c, longint cycle);
    int busy;
    busy = -1;
    for (int other = 0; other < CHANNELS; other++)
      if (other != c)
        foreach (captures[other][n])
          if (captures[other][n].start_cycle < cycle && (!captures[other][n].ended || captures[other][n].end_cycle > cycle))
            busy = other;
    if (busy < 0)
      fail($sformatf("case %0d: no other channel is in a packet at the RESTART on channel %0d", k, c));
    note($sformatf("case %0d: channel %0d is in mid-packet at the RESTART", k, busy));
  endtask

  // End by power, by abort in SYNC and in RECEIVE, and by symbol limit, then
  // abort enough captures to take the END count past 512
  task automatic test_ends();
    bbrx_packet packet[3];
    bbrx_packet training;
    real noise[CHANNELS];
    real gain_re[2];
    real gain_im[2];
    int start[3];
    int index[4];
    int train_start;
    int ends_seen;
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    logic [31:0] value;
    longint abort_cycle;
    int other;
    train_start = 262 * SAMPLES_US;
    make_air(train_start + TRAIN_BURSTS * 16 * SAMPLES_US);
    watchdog_us = train_start / SAMPLES_US + TRAIN_BURSTS * 16 + 100;
    start = '{1 * SAMPLES_US, 102 * SAMPLES_US + 1, 186 * SAMPLES_US};
    packet[0] = place(0, 2, start[0], 300.0, 20.0e3);
    packet[1] = place(0, 4, start[1], 300.0, 90.0e3);
    packet[2] = place(0, 2, start[2], 1600.0, -70.0e3);

    // Follow with a train of short trainings cut from one packet, 16 us each
    // with its own level, offset, phase and antenna gains
    training = new(0, rng);
    for (int burst = 0; burst < TRAIN_BURSTS; burst++) begin
      real level;
      real offset_hz;
      real phase;
      random_gains(gain_re, gain_im);
      level = 270.0 + 60.0 * rng.uniform();
      offset_hz = 1.0e3 * rng.range(-100, 100);
      phase = 2.0 * PI * rng.uniform();
      air[0].add_packet(training, train_start + burst * 16 * SAMPLES_US, level, offset_hz, gain_re, gain_im,
                        phase, 16 * SAMPLES_US);
    end

    // Give the other channels a packet that ends by power, one that is
    // aborted in SYNC and one that ends by a limit of three symbols
    for (int c = 1; c < CHANNELS; c++) begin
      void'(place(c, 1, 3 * SAMPLES_US + 3 * c, 260.0, 65.0e3 - 30.0e3 * c));
      void'(place(c, 0, 102 * SAMPLES_US + 3 * c, 280.0, -25.0e3 * c));
      void'(place(c, 4, 185 * SAMPLES_US + 3 * c, 320.0, -45.0e3 * c));
    end
    for (int c = 0; c < CHANNELS; c++)
      noise[c] = noise_for_snr(300.0, 28.0);
    finish_air(noise);

    // End the first packet by power with end_time 0, which acts as 1
    default_config(cfg0, cfg1, cfg2);
    cfg1[0] = make_cfg1(16, -4, 100, 0);
    for (int c = 1; c < CHANNELS; c++)
      cfg2[c] = make_cfg2(3, 8, 10);
    power_up(cfg0, cfg1, cfg2);
    find_capture(0, start[0], 20 * CYCLES_US, index[0]);
    wait_ended(0, index[0], 110 * CYCLES_US);
    if (captures[0][index[0]].end_code != END_POWER || captures[0][index[0]].symbols.size() < packet[0].symbols)
      fail($sformatf("power end gave code %0d after %0d symbols", captures[0][index[0]].end_code,
                     captures[0][index[0]].symbols.size()));

    // Abort the second packet in SYNC, which ends at once
    find_capture(0, start[1], 20 * CYCLES_US, index[1]);
    core_cycles(2 * CYCLES_US);
    note("abort in SYNC");
    abort_cycle = core_cycle;
    reg_write(base(0) + CMD, 32'h1);
    wait_ended(0, index[1], 2 * CYCLES_US);
    if (captures[0][index[1]].end_code != END_ABORT || captures[0][index[1]].end_metric != 0 ||
        captures[0][index[1]].synced)
      fail($sformatf("abort in SYNC gave code %0d metric %0d", captures[0][index[1]].end_code,
                     captures[0][index[1]].end_metric));
    note($sformatf("abort in SYNC ended %0d cycles after the write began",
                   captures[0][index[1]].end_cycle - abort_cycle));

    // Abort the other channels in SYNC as well
    for (int c = 1; c < CHANNELS; c++) begin
      find_capture(c, 102 * SAMPLES_US + 3 * c, 20 * CYCLES_US, other);
      if (!is_open(captures[c][other]) || is_receiving(captures[c][other]))
        fail($sformatf("channel %0d is not in SYNC for its abort", c));
      reg_write(base(c) + CMD, 32'h1);
      wait_ended(c, other, 2 * CYCLES_US);
      if (captures[c][other].end_code != END_ABORT || captures[c][other].end_metric != 0)
        fail($sformatf("channel %0d abort in SYNC gave code %0d metric %0d", c, captures[c][other].end_code,
                       captures[c][other].end_metric));
    end

    // Its short training starts a new capture, which is aborted in RECEIVE
    // once its SIGNAL symbol is framed
    wait_synced(0, index[1] + 1, 50 * CYCLES_US);
    core_cycles(18 * CYCLES_US);
    note("abort in RECEIVE");
    reg_write(base(0) + CMD, 32'h1);
    wait_ended(0, index[1] + 1, 40 * CYCLES_US);
    if (captures[0][index[1] + 1].end_code != END_ABORT || captures[0][index[1] + 1].symbols.size() < 1)
      fail($sformatf("abort in RECEIVE gave code %0d after %0d symbols", captures[0][index[1] + 1].end_code,
                     captures[0][index[1] + 1].symbols.size()));

    // End a clipped packet by a limit of one symbol. The packet is strong and
    // the DC-removal time constant is cut to 16 samples, so that clipped
    // samples meet a mean of the other sign and x - m saturates both ways.
    reg_write(base(0) + CFG0, make_cfg0(1, 4, 12, 32, 64));
    shadow[0][0] = make_cfg0(1, 4, 12, 32, 64);
    reg_write(base(0) + CFG2, make_cfg2(1, 8, 10));
    shadow[0][2] = make_cfg2(1, 8, 10);
    find_capture(0, start[2], 20 * CYCLES_US, index[2]);
    wait_ended(0, index[2], 80 * CYCLES_US);
    if (captures[0][index[2]].end_code != END_LIMIT || captures[0][index[2]].symbols.size() != 1)
      fail($sformatf("limit end gave code %0d after %0d symbols", captures[0][index[2]].end_code,
                     captures[0][index[2]].symbols.size()));
    fabric_cycles(80);
    reg_read(base(0) + STATUS3, value);
    note($sformatf("clip count %0d after a clipped packet", value[31:24]));
    for (int c = 0; c < CHANNELS; c++)
      check_counters(c);

    // Abort each capture of the train in SYNC as soon as it starts. A new
    // decision needs a full window again, so one comes every 32 samples at best.
    configure(0, CFG0_RESET | 32'h1, CFG1_RESET, CFG2_RESET);
    note($sformatf("aborting %0d captures of the short-training train", TRAIN_ABORTS));
    wait_sample(0, train_start);
    for (int n = 0; n < TRAIN_ABORTS; n++) begin
      int k;
      k = captures[0].size();
      wait_captures(0, k + 1, 20 * CYCLES_US);
      reg_write(base(0) + CMD, 32'h1);
      wait_ended(0, k, 2 * CYCLES_US);
      if (captures[0][k].start_code != START || captures[0][k].synced ||
          captures[0][k].end_code != END_ABORT || captures[0][k].end_metric != 0)
        fail($sformatf("train capture %0d began with code %0d and ended with code %0d metric %0d", n,
                       captures[0][k].start_code, captures[0][k].end_code, captures[0][k].end_metric));
      if ((n + 1) % 128 == 0)
        note($sformatf("%0d train captures aborted", n + 1));
    end

    // Read the END count once the status loop has renewed
    fabric_cycles(80);
    reg_read(base(0) + STATUS2, value);
    ends_seen = count_kind(0, 3, core_cycle);
    note($sformatf("END count %0d, %0d END events seen", value[31:16], ends_seen));
    if (int'(value[31:16]) != ends_seen || ends_seen <= 512)
      fail($sformatf("END count %0d after %0d END events", value[31:16], ends_seen));
    check_counters(0);

    // Check the other channels' power and limit ends
    for (int c = 1; c < CHANNELS; c++) begin
      find_capture(c, 3 * SAMPLES_US + 3 * c, 20 * CYCLES_US, other);
      if (captures[c][other].end_code != END_POWER || captures[c][other].symbols.size() < 2)
        fail($sformatf("channel %0d power end gave code %0d after %0d symbols", c, captures[c][other].end_code,
                       captures[c][other].symbols.size()));
      find_capture(c, 185 * SAMPLES_US + 3 * c, 20 * CYCLES_US, other);
      if (captures[c][other].end_code != END_LIMIT || captures[c][other].symbols.size() != 3)
        fail($sformatf("channel %0d limit end gave code %0d after %0d symbols", c, captures[c][other].end_code,
                       captures[c][other].symbols.size()));
      note($sformatf("channel %0d ended by power, abort and limit", c));
    end
  endtask

  // A tone starts a capture that finds no long training
  task automatic test_nosync();
    bbrx_packet packet[CHANNELS];
    real noise[CHANNELS];
    int tone[CHANNELS];
    int start[CHANNELS];
    int index[CHANNELS];
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    make_air(115 * SAMPLES_US);
    for (int c = 0; c < CHANNELS; c++) begin
      tone[c] = (1 + c) * SAMPLES_US + 5 * c;
      start[c] = (38 + 2 * c) * SAMPLES_US + c;
      air[c].add_tone(tone[c], (10 + c) * SAMPLES_US, 400.0 - 50.0 * c, 1.25e6 - 2.15e6 * c, 0.3 + 1.4 * c);
      packet[c] = place(c, c % 2, start[c], 200.0 - 20.0 * c, 60.0e3 - 85.0e3 * c);
      noise[c] = noise_for_snr(200.0 - 20.0 * c, 30.0);
    end
    finish_air(noise);

    // Turn DC removal off on channel 0
    default_config(cfg0, cfg1, cfg2);
    cfg0[0] = make_cfg0(1, 0, 12, 32, 64);
    power_up(cfg0, cfg1, cfg2);

    for (int c = 0; c < CHANNELS; c++) begin
      int tone_index;
      find_capture(c, tone[c], 20 * CYCLES_US, tone_index);
      wait_ended(c, tone_index, 45 * CYCLES_US);
      if (captures[c][tone_index].end_code != END_NOSYNC)
        fail($sformatf("channel %0d tone capture ended with code %0d", c, captures[c][tone_index].end_code));
      find_capture(c, start[c], 20 * CYCLES_US, index[c]);
      if (captures[c][index[c]].start_code != START)
        fail($sformatf("channel %0d packet after the tone began with code %0d", c, captures[c][index[c]].start_code));
      if (captures[c][index[c]].start_metric >= captures[c][tone_index].start_metric)
        fail($sformatf("channel %0d packet metric %0d is not below the tone's %0d", c,
                       captures[c][index[c]].start_metric, captures[c][tone_index].start_metric));
    end
    for (int c = 0; c < CHANNELS; c++)
      wait_symbols(c, index[c], packet[c].symbols, 90 * CYCLES_US);
  endtask

  // Noisy packets with equal long-training peaks, the second with a backoff
  // below 4 and other output shifts
  task automatic test_noisy_timing();
    bbrx_packet packet[2];
    real noise[CHANNELS];
    int start[2];
    int index;
    make_air(225 * SAMPLES_US);
    start = '{1 * SAMPLES_US, 108 * SAMPLES_US + 1};
    packet[0] = place(0, 3, start[0], 300.0, 60.0e3);
    packet[1] = place(0, 3, start[1], 280.0, -110.0e3);
    for (int c = 1; c < CHANNELS; c++)
      void'(place(c, 3, start[0] + 5 * c, 290.0, 25.0e3 * c));
    for (int c = 0; c < CHANNELS; c++)
      noise[c] = noise_for_snr(290.0, 30.0);
    finish_air(noise);
    default_power_up();

    find_capture(0, start[0], 20 * CYCLES_US, index);
    wait_symbols(0, index, packet[0].symbols, 110 * CYCLES_US);
    check_constellation(0, index, packet[0], -2);
    wait_ended(0, index, 10 * CYCLES_US);
    configure(0, make_cfg0(1, 10, 12, 2, 64), CFG1_RESET, make_cfg2(0, 7, 10));
    find_capture(0, start[1], 20 * CYCLES_US, index);
    wait_symbols(0, index, packet[1].symbols, 110 * CYCLES_US);
    check_constellation(0, index, packet[1], -3);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    bbrx_packet packet[2];
    real noise[CHANNELS];
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    logic [31:0] value;
    int ids[8];
    logic error[8];
    int start[2];
    int index;
    make_air(105 * SAMPLES_US);
    start[0] = 1 * SAMPLES_US;
    packet[0] = place(0, 2, start[0], 300.0, 30.0e3);
    start[1] = start[0] + 2 * packet[0].base_length + 2;
    packet[1] = place(0, 1, start[1], 280.0, 110.0e3);
    for (int c = 1; c < CHANNELS; c++)
      void'(place(c, 2, 4 * SAMPLES_US + c, 260.0, -80.0e3));

    // Follow on the other channels with a packet after the reset
    for (int c = 1; c < CHANNELS; c++)
      void'(place(c, 0, 62 * SAMPLES_US + 3 * c, 240.0, 70.0e3 - 20.0e3 * c));
    for (int c = 0; c < CHANNELS; c++)
      noise[c] = noise_for_snr(280.0, 30.0);
    finish_air(noise);
    for (int c = 0; c < CHANNELS; c++) begin
      cfg0[c] = make_cfg0(1, 9 + c, 12, 40 - c, 72 - 4 * c);
      cfg1[c] = make_cfg1(14 + c, -4 - c, 100, 40);
      cfg2[c] = make_cfg2(0, 8, 10);
    end
    power_up(cfg0, cfg1, cfg2);

    find_capture(0, start[0], 20 * CYCLES_US, index);
    wait_synced(0, index, 50 * CYCLES_US);
    wait_sample(0, 46 * SAMPLES_US);
    for (int c = 1; c < CHANNELS; c++)
      if (!is_receiving(captures[c].size() > 0 ? captures[c][$] : null))
        fail($sformatf("channel %0d is not in RECEIVE at the core reset", c));
    note("core reset in RECEIVE");
    #((0.05 + 0.9 * rng.uniform()) * period_ns);
    rst_core_n = 1'b0;
    core_cycles(20);

    // Send ADC valids in every cycle around the release, and AHB transfers
    // from the first hclk cycle after it
    for (int c = 0; c < CHANNELS; c++) begin
      adc_next[c] = core_cycle + 1;
      repeat (10)
        adc_gaps[c].push_back(1);
    end
    core_cycles(3);
    @(posedge hclk);
    #(fabric_drive / 2.0);
    rst_core_n = 1'b1;
    ids[0] = ahb.push(1'b1, 2'b10, base(0) + STATUS0, 1'b0, 3'd2, '0);
    ids[1] = ahb.push(1'b1, 2'b10, GSTATUS, 1'b0, 3'd2, '0);
    for (int n = 2; n < 8; n++)
      ids[n] = ahb.push(1'b1, 2'b10, n[0] ? GSTATUS : base(CHANNELS - 1) + STATUS1, 1'b0, 3'd2, '0);
    for (int n = 0; n < 8; n++)
      ahb.wait_done(ids[n], value, error[n]);
    if (!error[0] || error[1])
      fail("channel access in the first cycle after the core reset was not refused");
    if (error[7])
      fail("channel access still refused eight cycles after the core reset");

    settle_config();
    for (int c = 0; c < CHANNELS; c++) begin
      check_signature(c);
      check_counters(c);
    end

    // Receive a packet on the restarted core
    find_capture(0, start[1], 30 * CYCLES_US, index);
    wait_synced(0, index, 45 * CYCLES_US);
    if (captures[0][index].start_code != START)
      fail("first packet after the core reset was not a START");
    for (int c = 1; c < CHANNELS; c++) begin
      find_capture(c, 62 * SAMPLES_US + 3 * c, 30 * CYCLES_US, index);
      wait_synced(c, index, 45 * CYCLES_US);
      if (captures[c][index].start_code != START)
        fail($sformatf("channel %0d first packet after the core reset was not a START", c));
    end
    fabric_cycles(80);
    for (int c = 0; c < CHANNELS; c++)
      check_counters(c);
  endtask

  // Fabric reset alone in mid-traffic, in SYNC and in RECEIVE
  task automatic fabric_reset_with_transfers(logic [31:0] cfg0, bit read_first);
    logic [31:0] value[4];
    logic error[4];
    int ids[4];
    #(rng.uniform() * 0.3 * period_ns);
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);

    // Release just after an edge with transfers queued for the first cycle
    #(fabric_drive / 2.0);
    hresetn = 1'b1;
    if (read_first)
      ids[0] = ahb.push(1'b1, 2'b10, base(0) + CFG1, 1'b0, 3'd2, '0);
    else
      ids[0] = ahb.push(1'b1, 2'b10, base(0) + CFG0, 1'b1, 3'd2, cfg0);
    ids[1] = ahb.push(1'b1, 2'b10, base(0) + CFG0, 1'b0, 3'd2, '0);
    ids[2] = ahb.push(1'b1, 2'b10, base(0) + CFG0, 1'b1, 3'd2, cfg0);
    ids[3] = ahb.push(1'b1, 2'b10, base(0) + CFG0, 1'b0, 3'd2, '0);
    for (int c = 0; c < CHANNELS; c++)
      shadow[c] = '{CFG0_RESET, CFG1_RESET, CFG2_RESET};
    shadow[0][0] = cfg0 & CFG0_MASK;
    for (int n = 0; n < 4; n++)
      ahb.wait_done(ids[n], value[n], error[n]);
    if (error[0] || error[1] || error[2] || error[3])
      fail("transfer after the fabric reset answered ERROR");
    if (read_first && value[0] !== CFG1_RESET)
      fail($sformatf("read in the first cycle after the fabric reset gave %h", value[0]));
    if (!read_first && value[1] !== (cfg0 & CFG0_MASK))
      fail($sformatf("write in the first cycle after the fabric reset read back as %h", value[1]));
    if (value[3] !== (cfg0 & CFG0_MASK))
      fail($sformatf("CFG0 after the fabric reset reads %h", value[3]));

    // Enable the other channels again
    for (int c = 1; c < CHANNELS; c++) begin
      reg_write(base(c) + CFG0, CFG0_RESET | 32'h1);
      shadow[c][0] = CFG0_RESET | 32'h1;
    end
    settle_config();
    for (int c = 0; c < CHANNELS; c++)
      check_signature(c);
  endtask

  task automatic test_reset_fabric();
    bbrx_packet packet[CHANNELS];
    real noise[CHANNELS];
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    int index;
    make_air(70 * SAMPLES_US);
    for (int c = 0; c < CHANNELS; c++) begin
      packet[c] = place(c, 2, (1 + 19 * c) * SAMPLES_US + c, 300.0 - 20.0 * c, -30.0e3 + 100.0e3 * c);
      noise[c] = noise_for_snr(300.0, 30.0);
      cfg0[c] = make_cfg0(1, 10, 12, 30 + c, 70);
      cfg1[c] = make_cfg1(12, -4, 100, 40);
      cfg2[c] = make_cfg2(0, 8, 10);
    end
    finish_air(noise);
    power_up(cfg0, cfg1, cfg2);

    find_capture(0, 1 * SAMPLES_US, 20 * CYCLES_US, index);
    wait_sample(0, 20 * SAMPLES_US);
    note("fabric reset in SYNC, with a write in the first cycle after it");
    fabric_reset_with_transfers(make_cfg0(1, 8, 13, 28, 66), 1'b0);
    wait_synced(0, index, 30 * CYCLES_US);
    wait_sample(0, 45 * SAMPLES_US);
    note("fabric reset in RECEIVE, with a read in the first cycle after it");
    fabric_reset_with_transfers(make_cfg0(1, 9, 12, 36, 70), 1'b1);
    core_cycles(2 * CYCLES_US);
  endtask

  // Both resets at their minimum length, alone and together
  task automatic test_reset_min();
    real noise[CHANNELS];
    int start;
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    make_air(110 * SAMPLES_US);
    for (int c = 0; c < CHANNELS; c++) begin
      bbrx_packet packet;
      start = rng.range(1, 8) * SAMPLES_US;
      while (start < 95 * SAMPLES_US) begin
        packet = place(c, rng.range(0, 2), start, 150.0 + 250.0 * rng.uniform(), 300.0e3 * (rng.uniform() - 0.5));
        start += rng.range(15, 60) * SAMPLES_US + rng.range(0, 1);
      end
      noise[c] = noise_for_snr(250.0, 25.0);
    end
    finish_air(noise);
    for (int c = 0; c < CHANNELS; c++) begin
      cfg0[c] = random_config(0, 1);
      cfg1[c] = random_config(1, 1);
      cfg2[c] = random_config(2, 1);
    end
    power_up(cfg0, cfg1, cfg2);
    timing_check = 1'b0;

    for (int round = 0; round < 46; round++) begin
      int kind;
      int offset;
      string label;

      // Sweep each cycle of a transfer, then random states
      if (round < 10) begin
        kind = 0;
        offset = round;
      end else if (round < 30) begin
        kind = 1;
        offset = round - 10;
      end else if (round < 40) begin
        kind = 2;
        offset = round - 30;
      end else begin
        kind = round % 3;
        offset = rng.range(0, 400);
      end

      // Start a transfer, then reset after the offset
      for (int c = 0; c < CHANNELS; c++)
        reg_write(base(c) + 4 * (round % 3), random_config(round % 3, 1));
      if (kind == 1)
        core_cycles(offset);
      else
        fabric_cycles(offset);
      case (kind)
        0: begin
          label = "fabric";
          pulse_fabric_reset(4);
        end
        1: begin
          label = "core";
          pulse_core_reset(8.0);
        end
        default: begin
          label = "both";
          if (rng.coin())
            fork
              pulse_core_reset(8.0);
              begin
                #(rng.uniform() * 4.0 * period_ns);
                pulse_fabric_reset(4);
              end
            join
          else
            fork
              pulse_fabric_reset(4);
              begin
                #(rng.uniform() * 6.0 * period_ns);
                pulse_core_reset(8.0);
              end
            join
        end
      endcase
      settle_config();
      for (int c = 0; c < CHANNELS; c++)
        check_signature(c);
      if (round % 8 == 0)
        note($sformatf("reset round %0d (%s, offset %0d) matches", round, label, offset));

      // Enable the channels again after a fabric reset
      if (kind != 1)
        for (int c = 0; c < CHANNELS; c++)
          reg_write(base(c) + CFG0, random_config(0, 1));
    end

    // Reset the core through the scan-mode bypass, with the bus quiet
    // because the fabric side of the crossing is not part of that check
    note("core reset at its minimum length in scan mode");
    core_cycles(1);
    scan_mode = 1'b1;
    core_cycles(4);
    pulse_core_reset(8.0);
    core_cycles(4);
    scan_mode = 1'b0;
    core_cycles(2 * CYCLES_US);
    settle_config();
    for (int c = 0; c < CHANNELS; c++)
      check_signature(c);
  endtask

  // ADC valids closer than eight cycles
  task automatic check_overrun(int c);
    logic [31:0] status;
    int expected;
    expected = adc_drops[c] > 255 ? 255 : adc_drops[c];
    reg_read(base(c) + STATUS0, status);
    note($sformatf("channel %0d overrun count %0d, %0d valids dropped", c, status[15:8], adc_drops[c]));
    if (status[15:8] != expected)
      fail($sformatf("channel %0d overrun count %0d, expected %0d", c, status[15:8], expected));
  endtask

  task automatic test_overrun();
    real noise[CHANNELS];
    int gaps[8];
    int index;
    make_air(90 * SAMPLES_US);
    void'(place(0, 0, 420, 300.0, 40.0e3));
    for (int c = 0; c < CHANNELS; c++) begin
      noise[c] = noise_for_snr(300.0, 30.0);
      if (c > 0)
        air[c].add_tone(0, 90 * SAMPLES_US, 200.0, 0.3e6 * c, 0.0);
    end
    finish_air(noise);
    default_power_up();
    timing_check = 1'b0;

    // Mix short and long gaps on channel 0, and a valid every cycle on the others
    gaps = '{2, 3, 5, 7, 8, 8, 9, 12};
    for (int c = 0; c < CHANNELS; c++) begin
      adc_counting[c] = 1'b1;
      adc_last_accept[c] = -1000;
    end
    core_cycles(1);
    for (int n = 0; n < 260; n++)
      adc_gaps[0].push_back(gaps[rng.range(0, 7)]);
    for (int c = 1; c < CHANNELS; c++)
      for (int n = 0; n < 2200; n++)
        adc_gaps[c].push_back(1);
    note("irregular valids");
    while (adc_gaps[0].size() > 0)
      core_cycles(1);
    core_cycles(8);
    fabric_cycles(80);
    check_overrun(0);

    // Receive a packet at irregular but legal gaps
    for (int n = 0; n < 60; n++)
      adc_gaps[0].push_back(rng.range(8, 10));
    adc_gap[0] = 9;
    find_capture(0, 420, 60 * CYCLES_US, index);
    wait_synced(0, index, 50 * CYCLES_US);
    note($sformatf("packet synchronized after %0d drops", adc_drops[0]));

    // Drop samples in RECEIVE, then saturate the counter
    for (int n = 0; n < 40; n++)
      adc_gaps[0].push_back(4);
    for (int n = 0; n < 2200; n++)
      adc_gaps[0].push_back(1);
    while (adc_gaps[0].size() > 0)
      core_cycles(1);
    adc_gap[0] = 8;
    core_cycles(100);
    fabric_cycles(80);
    for (int c = 0; c < CHANNELS; c++)
      check_overrun(c);
  endtask

  // AHB-Lite slave behaviour
  function automatic logic [31:0] merge_lanes(logic [31:0] old, logic [31:0] data, logic [1:0] offset,
                                              logic [2:0] size);
    logic [31:0] mask;
    mask = (size == 0) ? 32'hFF << (8 * offset) : (size == 1) ? 32'hFFFF << (8 * offset) : 32'hFFFF_FFFF;
    return (old & ~mask) | (data & mask);
  endfunction

  task automatic check_shadow(int c, int r);
    logic [31:0] value;
    reg_read(base(c) + 4 * r, value);
    if (value !== shadow[c][r])
      fail($sformatf("channel %0d CFG%0d reads %h, expected %h", c, r, value, shadow[c][r]));
  endtask

  task automatic test_ahb();
    real noise[CHANNELS];
    logic [31:0] value;
    logic error;
    int ids[16];
    logic [31:0] values[16];
    logic [31:0] expected[16];
    bit known[16];
    logic errors[16];
    logic [11:0] unmapped[12];
    int last;
    make_air(40 * SAMPLES_US);
    for (int c = 0; c < CHANNELS; c++)
      noise[c] = 20.0;
    finish_air(noise);
    for (int c = 0; c < CHANNELS; c++)
      adc_mode[c] = 1;
    fabric_cycles(4);
    checking = 1'b1;
    hresetn = 1'b1;
    core_cycles(3);
    rst_core_n = 1'b1;
    wait_core_ready();
    last = CHANNELS - 1;

    // Read the global registers
    reg_read(ID, value);
    if (value !== 32'h4252_5831)
      fail($sformatf("ID reads %h", value));
    reg_read(PARAM, value);
    if (value !== 32'(CHANNELS))
      fail($sformatf("PARAM reads %h", value));
    settle_config();
    reg_read(GSTATUS, value);
    if (value !== 32'h0)
      fail($sformatf("GSTATUS reads %h when idle", value));
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 3; r++)
        check_shadow(c, r);

    // Write words, halfwords and bytes on every lane
    note("sizes and lanes");
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 3; r++) begin
        logic [31:0] data;
        data = 32'(rng.next());
        reg_write(base(c) + 4 * r, data);
        shadow[c][r] = data & cfg_mask(r);
        check_shadow(c, r);
        for (int offset = 0; offset < 4; offset += 2) begin
          data = 32'(rng.next());
          reg_write(base(c) + 4 * r + offset, data, 1'b0, 3'd1);
          shadow[c][r] = merge_lanes(shadow[c][r], data, 2'(offset), 3'd1) & cfg_mask(r);
          check_shadow(c, r);
        end
        for (int offset = 0; offset < 4; offset++) begin
          data = 32'(rng.next());
          reg_write(base(c) + 4 * r + offset, data, 1'b0, 3'd0);
          shadow[c][r] = merge_lanes(shadow[c][r], data, 2'(offset), 3'd0) & cfg_mask(r);
          check_shadow(c, r);
        end

        // Read with every size and aligned offset
        for (int size = 0; size < 3; size++)
          for (int offset = 0; offset < 4; offset += (1 << size)) begin
            reg_read(base(c) + 4 * r + offset, value, 1'b0, 3'(size));
            if (value !== shadow[c][r])
              fail($sformatf("read of size %0d at offset %0d gave %h", size, offset, value));
          end
      end

    // Refuse misaligned, oversized and unmapped transfers with no effect
    note("errors");
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(base(0) + CFG1 + offset, 32'hFFFF_FFFF, 1'b1, 3'd2);
      reg_read(base(0) + CFG1 + offset, value, 1'b1, 3'd2);
      if (offset != 2) begin
        reg_write(base(last) + CFG2 + offset, 32'hFFFF_FFFF, 1'b1, 3'd1);
        reg_read(base(last) + CFG2 + offset, value, 1'b1, 3'd1);
      end
    end
    for (int size = 3; size < 8; size++) begin
      reg_write(base(0) + CFG0, 32'h0, 1'b1, 3'(size));
      reg_read(base(last) + CFG0, value, 1'b1, 3'(size));
      reg_read(ID, value, 1'b1, 3'(size));
    end
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h120, 12'h1FC, 12'h000, 12'h008, 12'h01C, 12'h400, 12'h800,
                 12'hF00, 12'hFFC};
    for (int n = 5; n < 8; n++)
      unmapped[n] += base(CHANNELS);
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 32'hA5A5_A5A5, 1'b1);
      reg_read(unmapped[n], value, 1'b1);
      if (value !== 32'h0)
        fail($sformatf("errored read of %h returned %h", unmapped[n], value));
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 3; r++)
        check_shadow(c, r);

    // Ignore writes to read-only registers, and read CMD as zero
    reg_write(ID, 32'h0);
    reg_write(PARAM, 32'hFFFF_FFFF);
    reg_write(GSTATUS, 32'hFFFF_FFFF);
    for (int r = 4; r < 8; r++)
      reg_write(base(0) + 4 * r, 32'hFFFF_FFFF);
    reg_read(ID, value);
    if (value !== 32'h4252_5831)
      fail("ID changed by a write");
    reg_read(PARAM, value);
    if (value !== 32'(CHANNELS))
      fail("PARAM changed by a write");
    reg_read(base(0) + CMD, value);
    if (value !== 32'h0)
      fail($sformatf("CMD reads %h", value));
    reg_write(base(last) + CMD, 32'h1);
    reg_write(base(0) + CMD + 1, 32'h0000_0100, 1'b0, 3'd0);

    // Pipeline reads and writes with IDLE, BUSY and other slaves' wait states
    // between them, noting each read's expected value as it is queued
    note("pipelined transfers");
    for (int n = 0; n < 16; n++)
      known[n] = 1'b0;
    ids[0] = ahb.push(1'b1, 2'b10, base(0) + CFG1, 1'b1, 3'd2, 32'h1234_5610);
    shadow[0][1] = 32'h1234_5610 & CFG1_MASK;
    ids[1] = ahb.push(1'b1, 2'b10, base(0) + CFG1, 1'b0, 3'd2, '0);
    expected[1] = shadow[0][1];
    known[1] = 1'b1;
    ids[2] = ahb.push(1'b1, 2'b01, base(0) + CFG2, 1'b0, 3'd2, '0);
    ids[3] = ahb.push(1'b1, 2'b11, base(0) + CFG2, 1'b0, 3'd2, '0);
    expected[3] = shadow[0][2];
    known[3] = 1'b1;
    ids[4] = ahb.push(1'b1, 2'b00, base(last) + CFG0, 1'b1, 3'd2, '0);
    ids[5] = ahb.push(1'b1, 2'b10, base(last) + CFG2, 1'b1, 3'd2, 32'h0B09_0003);
    shadow[last][2] = 32'h0B09_0003 & CFG2_MASK;
    ids[6] = ahb.push(1'b0, 2'b10, 12'h040, 1'b0, 3'd2, '0, 3);
    ids[7] = ahb.push(1'b1, 2'b10, base(last) + CFG2, 1'b0, 3'd2, '0);
    expected[7] = shadow[last][2];
    known[7] = 1'b1;
    ids[8] = ahb.push(1'b1, 2'b10, base(last) + CFG1 + 2, 1'b1, 3'd0, 32'h00AB_0000);
    shadow[last][1] = merge_lanes(shadow[last][1], 32'h00AB_0000, 2'd2, 3'd0) & CFG1_MASK;
    ids[9] = ahb.push(1'b1, 2'b10, base(last) + CFG1, 1'b0, 3'd1, '0);
    expected[9] = shadow[last][1];
    known[9] = 1'b1;
    ids[10] = ahb.push(1'b1, 2'b10, base(0) + CFG1, 1'b0, 3'd2, '0);
    expected[10] = shadow[0][1];
    known[10] = 1'b1;
    ids[11] = ahb.push(1'b0, 2'b10, 12'h040, 1'b1, 3'd2, '0, 1);
    ids[12] = ahb.push(1'b1, 2'b10, 12'h0F0, 1'b0, 3'd2, '0);
    expected[12] = '0;
    known[12] = 1'b1;
    ids[13] = ahb.push(1'b1, 2'b10, ID, 1'b0, 3'd2, '0);
    expected[13] = 32'h4252_5831;
    known[13] = 1'b1;
    ids[14] = ahb.push(1'b1, 2'b10, base(0) + CFG0, 1'b1, 3'd2, shadow[0][0]);
    ids[15] = ahb.push(1'b1, 2'b10, base(0) + CFG0, 1'b1, 3'd2, shadow[0][0] ^ 32'h0100_0000);
    shadow[0][0] = (shadow[0][0] ^ 32'h0100_0000) & CFG0_MASK;
    foreach (ids[n])
      if (ids[n] != 0) begin
        ahb.wait_done(ids[n], values[n], errors[n]);
        if (errors[n] !== (n == 12))
          fail($sformatf("pipelined transfer %0d answered %s", n, response_name(errors[n])));
        if (known[n] && values[n] !== expected[n])
          fail($sformatf("pipelined read %0d gave %h, expected %h", n, values[n], expected[n]));
      end
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 3; r++)
        check_shadow(c, r);

    // Refuse channel registers while the core is in reset, and keep a write taken before
    note("core reset");
    core_cycles(1);
    #(rng.uniform() * 0.3 * period_ns);
    rst_core_n = 1'b0;
    begin
      logic [31:0] data;
      data = make_cfg0(1, 7, 10, 50, 90);
      ahb.write(base(last) + CFG0, data, error);
      note($sformatf("write at the start of the core reset answered %s", response_name(error)));
      if (!error)
        shadow[last][0] = data & CFG0_MASK;
    end
    do
      reg_read(GSTATUS, value);
    while (!value[0]);
    reg_read(base(0) + CFG0, value, 1'b1);
    if (value !== 32'h0)
      fail("errored read during the core reset returned data");
    reg_write(base(0) + CFG2, 32'h0, 1'b1);
    reg_read(base(last) + STATUS0, value, 1'b1);
    reg_read(ID, value);
    reg_read(PARAM, value);
    fabric_cycles(5);
    core_cycles(1);
    rst_core_n = 1'b1;
    settle_config();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < 3; r++)
        check_shadow(c, r);
      check_signature(c);
    end
  endtask

  // BIST entry and exit while packets flow
  logic [63:0] bist_word[int];
  logic [63:0] bist_known[int];
  longint bist_check_cycle[$];
  logic [63:0] bist_check_value[$];
  logic [63:0] bist_check_mask[$];

  always @(negedge clk_core)
    while (bist_check_cycle.size() > 0 && bist_check_cycle[0] <= core_cycle) begin
      if (bist_check_cycle[0] == core_cycle &&
          ((bist_dout ^ bist_check_value[0]) & bist_check_mask[0]) != 64'h0)
        fail($sformatf("bist_dout %h in cycle %0d, expected %h under mask %h", bist_dout, core_cycle,
                       bist_check_value[0], bist_check_mask[0]));
      void'(bist_check_cycle.pop_front());
      void'(bist_check_value.pop_front());
      void'(bist_check_mask.pop_front());
    end

  task automatic bist_access(int memory, int addr, bit write, logic [63:0] data, logic [63:0] mask,
                             bit track = 1'b1);
    int key;
    key = memory * 256 + addr;
    bist_sel = 4'(memory);
    bist_addr = 8'(addr);
    bist_din = data;
    bist_bm = mask;
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    if (write && track) begin
      if (!bist_word.exists(key)) begin
        bist_word[key] = '0;
        bist_known[key] = '0;
      end
      bist_word[key] = (bist_word[key] & ~mask) | (data & mask);
      bist_known[key] |= mask;
    end else if (write)
      bist_known.delete(key);
    if (!write) begin
      bist_check_cycle.push_back(core_cycle + 5);
      if (memory >= 4 * CHANNELS) begin
        bist_check_value.push_back('0);
        bist_check_mask.push_back('1);
      end else if (bist_known.exists(key)) begin
        bist_check_value.push_back(bist_word[key]);
        bist_check_mask.push_back(bist_known[key]);
      end else begin
        bist_check_value.push_back('0);
        bist_check_mask.push_back('0);
      end
    end
    core_cycles(1);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_din = 64'(filler.next());
    bist_addr = 8'(filler.next());
  endtask

  task automatic bist_hold_select(int memory);
    bist_sel = 4'(memory);
    core_cycles(6);
  endtask

  task automatic bist_enter();
    bist_en = 1'b1;
    bist_word.delete();
    bist_known.delete();
  endtask

  task automatic test_bist();
    real noise[CHANNELS];
    longint entry;
    int index;
    int other[CHANNELS];
    int cuts_in_sync;
    make_air(152 * SAMPLES_US);
    void'(place(0, 2, 1 * SAMPLES_US, 300.0, 50.0e3));

    // Keep a strong packet on the air during the sweep, so that decisions
    // fall between the BIST sessions
    void'(place(0, 0, 64 * SAMPLES_US + 1, 450.0, 70.0e3));
    void'(place(0, 1, 108 * SAMPLES_US, 280.0, 20.0e3));
    for (int c = 1; c < CHANNELS; c++)
      void'(place(c, 1, (30 + 5 * c) * SAMPLES_US + c, 300.0, -40.0e3 * c));
    for (int c = 0; c < CHANNELS; c++)
      noise[c] = noise_for_snr(300.0, 30.0);
    finish_air(noise);
    default_power_up();

    // Cut a packet in RECEIVE once its SIGNAL symbol is framed
    find_capture(0, 1 * SAMPLES_US, 20 * CYCLES_US, index);
    wait_synced(0, index, 45 * CYCLES_US);
    wait_sample(0, 60 * SAMPLES_US);
    for (int c = 1; c < CHANNELS; c++) begin
      other[c] = captures[c].size() - 1;
      if (!is_open(captures[c].size() > 0 ? captures[c][$] : null))
        fail($sformatf("channel %0d has no packet at BIST entry", c));
    end
    note("BIST entry with a packet in RECEIVE");
    bist_enter();
    core_cycles(6);
    wait_ended(0, index, 100);
    if (captures[0][index].end_code != END_CUT)
      fail($sformatf("packet ended with code %0d on BIST entry", captures[0][index].end_code));

    // Cut the other channels' packets in the same cycle
    for (int c = 1; c < CHANNELS; c++)
      if (captures[c][other[c]].end_code != END_CUT || captures[c][other[c]].end_cycle != captures[0][index].end_cycle)
        fail($sformatf("channel %0d packet ended with code %0d in cycle %0d on BIST entry", c,
                       captures[c][other[c]].end_code, captures[c][other[c]].end_cycle));

    // Write and read back every memory with full and partial masks
    for (int memory = 0; memory < 16; memory++) begin
      int addr;
      addr = (memory % 4 == 3) ? 37 : 201 - memory;
      if (memory < 4 * CHANNELS) begin
        bist_access(memory, addr, 1'b1, {filler.next()}, '1);
        bist_access(memory, addr, 1'b1, {filler.next()}, {filler.next()});
        bist_access(memory, addr + 1, 1'b1, {filler.next()}, '1);
      end
      bist_access(memory, addr, 1'b0, '0, '0);
      bist_access(memory, addr + 1, 1'b0, '0, '0);
      bist_hold_select(memory);
    end
    bist_en = 1'b0;
    core_cycles(30);

    // Enter and leave at every phase of the 32-cycle write slot
    note("BIST phase sweep");
    for (int phase = 0; phase < 32; phase++) begin
      int memory;
      int addr;
      while ((core_cycle - adc_cycle[0][0]) % 32 != phase)
        core_cycles(1);
      entry = core_cycle;
      bist_enter();
      memory = (phase * 5) % (4 * CHANNELS);
      addr = (memory % 4 == 3) ? phase * 2 : phase * 7 + 3;

      // Try an access inside the switching window in some rounds
      if (phase % 4 == 1) begin
        core_cycles(phase % 3);
        bist_access(memory, addr, 1'b1, {filler.next()}, '1, 1'b0);
      end
      while (core_cycle < entry + 4)
        core_cycles(1);
      bist_access(memory, addr + 1, 1'b1, {filler.next()}, '1);
      bist_access(memory, addr + 1, 1'b0, '0, '0);
      bist_access(memory, addr, 1'b0, '0, '0);
      bist_hold_select(memory);
      while (core_cycle < entry + 45)
        core_cycles(1);
      bist_en = 1'b0;
      if (phase % 4 == 2) begin
        core_cycles(phase % 3);
        bist_word.delete();
        bist_known.delete();
        bist_access(memory, addr, 1'b0, '0, '0);
      end
      core_cycles(20 + phase % 7);
    end

    // Expect a cut in SYNC among the sweep's captures, which reports 0
    cuts_in_sync = 0;
    for (int n = index + 1; n < captures[0].size(); n++)
      if (captures[0][n].ended && captures[0][n].end_code == END_CUT && !captures[0][n].synced) begin
        cuts_in_sync++;
        if (captures[0][n].end_metric != 0)
          fail($sformatf("CUT in SYNC reports metric %0d", captures[0][n].end_metric));
      end
    note($sformatf("%0d captures cut in SYNC during the sweep", cuts_in_sync));
    if (cuts_in_sync == 0)
      fail("no capture was cut in SYNC during the sweep");

    // Receive a packet from the refilled buffers
    find_capture(0, 108 * SAMPLES_US, 20 * CYCLES_US, index);
    wait_synced(0, index, 50 * CYCLES_US);
    core_cycles(2 * CYCLES_US);
  endtask

  // Configuration loads and decisions as the model takes them, in the model's
  // cycles, so that the back-off cases can check where each load landed. The
  // model's state is read between edges, where the last edge's cycle is one
  // less than its count.
  bit watch_ack;
  longint load_cycle;
  int load_count;
  int load_backoff[LANES];
  longint decision_cycle[LANES];
  longint decision_strobe[LANES];
  int decision_count[LANES];
  int decision_window[LANES];
  int decision_pointer[LANES];

  always @(negedge clk_core)
    if (model != null) begin
      if (!watch_ack && model.ack) begin
        load_cycle = model.cycles - 1;
        load_count++;
        for (int c = 0; c < CHANNELS; c++)
          load_backoff[c] = int'(model.channel[c].cfg0[22:16]);
      end
      watch_ack = model.ack;
      watch_decisions();
    end

  function automatic void watch_decisions();
    for (int c = 0; c < CHANNELS; c++)
      if (model.channel[c].event_stage_valid &&
          (model.channel[c].event_stage_code == EVENT_START || model.channel[c].event_stage_code == EVENT_RESTART)) begin
        decision_cycle[c] = model.cycles - 1;
        decision_strobe[c] = model.channel[c].strobe_cycle;
        decision_count[c]++;
        decision_window[c] = model.channel[c].window_backoff;
        decision_pointer[c] = (model.channel[c].strobe_position - model.channel[c].read_pointer) & 511;
      end
  endfunction

  // Back-off changes loaded by the core in each cycle from s - 1 to s + 6
  // around a decision. Each case packet is captured once, aborted in SYNC, and
  // captured again at the first full window after the first decision's clear,
  // exactly 32 live strobes later, which places the case's decision in a known
  // cycle. The new back-off is written so that the crossing loads it in the
  // case's cycle, with the ADC stream moved by one cycle where the load's
  // phase against hclk needs it.
  localparam int BACKOFF_CASES = 8;
  localparam int BACKOFF_PERIOD = 100 * SAMPLES_US;
  localparam int BACKOFF_FIRST = 40 * SAMPLES_US;

  function automatic string strobe_relative(longint offset);
    return (offset < 0) ? $sformatf("s-%0d", -offset) : $sformatf("s+%0d", offset);
  endfunction

  // Crossing idle, with nothing queued on the bus or in the register file
  function automatic bit crossing_idle();
    return !model.queue && !model.req && !model.ack_stage1 && !model.ack_stage2 && !model.ack &&
           !model.req_stage1 && !model.req_stage2 && !model.write_phase && !model.write_apply;
  endfunction

  // Start a write half a core period after an hclk edge, clear of the bus
  // master's own step, and return the model cycle in which it was queued
  task automatic timed_write(logic [11:0] addr, logic [31:0] data, output longint pushed, output int loads);
    int id;
    logic [31:0] unused;
    logic error;
    if (!crossing_idle())
      fail($sformatf("configuration crossing busy before the write of %h to %h", data, addr));
    loads = load_count;
    pushed = model.cycles;
    id = ahb.push(1'b1, 2'b10, addr, 1'b1, 3'd2, data);
    ahb.wait_done(id, unused, error);
    if (error)
      fail($sformatf("write of %h to %h answered ERROR", data, addr));
  endtask

  task automatic hclk_half_step();
    @(posedge hclk);
    #(0.5 * period_ns);
  endtask

  task automatic wait_load(int loads, int timeout);
    longint deadline;
    deadline = core_cycle + timeout;
    while (load_count == loads) begin
      if (core_cycle > deadline)
        fail("the configuration transfer did not reach the core");
      core_cycles(1);
    end
    if (load_count != loads + 1)
      fail($sformatf("%0d configuration loads where one was written", load_count - loads));
  endtask

  task automatic wait_crossing_idle(int timeout);
    longint deadline;
    deadline = core_cycle + timeout;
    while (!crossing_idle()) begin
      if (core_cycle > deadline)
        fail("configuration crossing stays busy");
      core_cycles(1);
    end
  endtask

  // Fail unless another channel has a capture open
  task automatic check_other_open(int c, int k);
    int busy;
    busy = -1;
    for (int other = 0; other < CHANNELS; other++)
      if (other != c && captures[other].size() > 0 && is_open(captures[other][$]))
        busy = other;
    if (busy < 0)
      fail($sformatf("back-off case %0d: no other channel is in a packet at channel %0d's decision", k, c));
    note($sformatf("back-off case %0d: channel %0d is in a packet at the decision", k, busy));
  endtask

  // One case: capture, abort, then a decision 32 strobes after the first, with
  // the new back-off loaded in cycle s + offset
  task automatic backoff_case(int c, int k, int start, int offset, int backoff, output int index);
    int first;
    int loads;
    int old_backoff;
    int expected;
    int decisions;
    longint pushed;
    longint latency;
    longint decision;
    longint target;
    logic [31:0] cfg0;

    // Show the channel's buffer read register on bist_dout, antenna by case
    bist_sel = 4'(4 * c + k % 2);
    find_capture(c, start, 20 * CYCLES_US, first);
    if (captures[c][first].start_code != START || decision_count[c] == 0)
      fail($sformatf("back-off case %0d: channel %0d packet began with code %0d", k, c, captures[c][first].start_code));
    decision = decision_cycle[c];

    // Abort in SYNC, which also measures the crossing's latency for this alignment
    wait_crossing_idle(4 * CYCLES_US);
    hclk_half_step();
    timed_write(base(c) + CMD, 32'h1, pushed, loads);
    wait_load(loads, 2 * CYCLES_US);
    latency = load_cycle - pushed;
    wait_ended(c, first, 2 * CYCLES_US);
    if (captures[c][first].end_code != END_ABORT)
      fail($sformatf("back-off case %0d: abort in SYNC gave code %0d", k, captures[c][first].end_code));

    // The next decision comes at the first full window, 32 strobes after the first
    decision += 32 * 16;
    target = decision - 6 + offset;
    wait_crossing_idle(4 * CYCLES_US);
    hclk_half_step();
    if ((target - latency - model.cycles) % 2 != 0) begin
      adc_gaps[c].push_back(9);
      decision++;
      target++;
    end
    while (model.cycles < target - latency)
      hclk_half_step();
    if (model.cycles != target - latency)
      fail($sformatf("back-off case %0d: missed the write for cycle %0d", k, target));

    // Change the back-off and nothing else
    old_backoff = int'(model.channel[c].cfg0[22:16]);
    cfg0 = (shadow[c][0] & ~32'h007F_0000) | (32'(backoff) << 16);
    decisions = decision_count[c];
    timed_write(base(c) + CFG0, cfg0, pushed, loads);
    shadow[c][0] = cfg0 & CFG0_MASK;
    wait_load(loads, 2 * CYCLES_US);
    if (load_backoff[c] != backoff || old_backoff == backoff)
      fail($sformatf("back-off case %0d: the load took back-off %0d, written %0d over %0d", k, load_backoff[c],
                     backoff, old_backoff));
    while (decision_count[c] == decisions && model.cycles <= decision + 1)
      core_cycles(1);
    if (decision_count[c] != decisions + 1 || decision_cycle[c] != decision)
      fail($sformatf("back-off case %0d: channel %0d decided in cycle %0d, expected %0d", k, c, decision_cycle[c], decision));
    if (decision_cycle[c] != decision_strobe[c] + 6 || load_cycle - decision_strobe[c] != offset)
      fail($sformatf("back-off case %0d: the load landed in cycle %s, not %s", k,
                     strobe_relative(load_cycle - decision_strobe[c]), strobe_relative(offset)));

    // A load up to s + 5 serves this decision, one in its own cycle the next
    expected = (offset <= 5) ? backoff : old_backoff;
    note($sformatf("back-off case %0d: channel %0d back-off %0d to %0d loaded in cycle %s, decision in cycle s+6 takes %0d",
                   k, c, old_backoff, backoff, strobe_relative(offset), expected));
    if (decision_window[c] != expected || decision_pointer[c] != expected)
      fail($sformatf("back-off case %0d: the model took %0d for the window and %0d for the pointer, expected %0d", k,
                     decision_window[c], decision_pointer[c], expected));
    wait_captures(c, first + 2, 20);
    index = first + 1;
    if (captures[c][index].start_code != START)
      fail($sformatf("back-off case %0d: second capture began with code %0d", k, captures[c][index].start_code));

    // The bench's own window check at SYNC takes the back-off of the decision
    captures[c][index].backoff = expected;
    if (CHANNELS > 1)
      check_other_open(c, k);
  endtask

  task automatic test_backoff_write();
    bbrx_packet packet[LANES][BACKOFF_CASES];
    int start[LANES][BACKOFF_CASES];
    int index[LANES][BACKOFF_CASES];
    int backoff[BACKOFF_CASES];
    real noise[CHANNELS];
    int spacing;
    backoff = '{57, 20, 80, 45, 8, 70, 33, 96};
    spacing = BACKOFF_PERIOD / CHANNELS;
    load_count = 0;
    for (int c = 0; c < CHANNELS; c++)
      decision_count[c] = 0;
    make_air(BACKOFF_FIRST + BACKOFF_CASES * BACKOFF_PERIOD + 40 * SAMPLES_US);
    watchdog_us = int'($realtime / 1000.0) + (BACKOFF_FIRST + BACKOFF_CASES * BACKOFF_PERIOD) / SAMPLES_US + 80;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < BACKOFF_CASES; k++) begin
        start[c][k] = BACKOFF_FIRST + k * BACKOFF_PERIOD + c * spacing;
        packet[c][k] = place(c, 0, start[c][k], 280.0 + 10.0 * k, 20.0e3 * (k - 3) - 35.0e3 * c);
      end
      noise[c] = noise_for_snr(280.0, 30.0);
    end

    // Keep the last channel in a packet at channel 0's first case
    if (CHANNELS > 1)
      void'(place(CHANNELS - 1, 0, 2 * SAMPLES_US, 290.0, 15.0e3));
    finish_air(noise);
    default_power_up();

    for (int k = 0; k < BACKOFF_CASES; k++)
      for (int c = 0; c < CHANNELS; c++)
        backoff_case(c, k, start[c][k], k - 1, backoff[(k + 3 * c) % BACKOFF_CASES], index[c][k]);

    // Every case packet reaches the outputs whole and ends by power
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < BACKOFF_CASES; k++) begin
        wait_ended(c, index[c][k], 100 * CYCLES_US);
        if (!captures[c][index[c][k]].synced || captures[c][index[c][k]].symbols.size() < packet[c][k].symbols ||
            captures[c][index[c][k]].end_code != END_POWER)
          fail($sformatf("back-off case %0d: channel %0d delivered %0d of %0d symbols and ended with code %0d", k, c,
                         captures[c][index[c][k]].symbols.size(), packet[c][k].symbols, captures[c][index[c][k]].end_code));
      end
    note($sformatf("%0d back-off cases on each of %0d channels, loads in cycles s-1 to s+6", BACKOFF_CASES, CHANNELS));
  endtask

  // Short trainings with nothing after them, searched over a window of zero
  // scores while lts_offset of -128 puts the scaled threshold at 0. Each
  // channel in turn is the only one enabled and the others get the same
  // trainings. A weaker training after each END shows that the channel
  // compares against det_thr again.
  localparam int ZERO_TRAINING = 88;
  localparam int ZERO_GAP = 2000;
  localparam int ZERO_ROUND = 2 * ZERO_TRAINING + ZERO_GAP + 1000;
  localparam int ZERO_FIRST = 10 * SAMPLES_US;
  localparam real ZERO_LEVEL = 300.0;
  localparam real ZERO_WEAK_LEVEL = 60.0;

  function automatic logic [31:0] zero_window_cfg1();
    return make_cfg1(int'(CFG1_RESET[4:0]), -128, int'(CFG1_RESET[23:16]), int'(CFG1_RESET[31:24]));
  endfunction

  // Follow one capture of a training to its END/NOSYNC and the channel to IDLE
  task automatic zero_window_capture(int c, int start, int index);
    bbrx_capture capture;
    longint deadline;
    logic [31:0] status;
    int samples;
    capture = captures[c][index];
    if (capture.start_code != START)
      fail($sformatf("channel %0d training began with code %0d, expected START", c, capture.start_code));

    // Count ADC samples up to the one that decided (port, s = a + 4, decision at s + 6, event two cycles later)
    samples = int'((capture.start_cycle - 13 - adc_cycle[c][start]) / 8) + 1;
    note($sformatf("channel %0d decided %0d ADC samples into the %0d-sample training", c, samples, ZERO_TRAINING));
    if (samples > ZERO_TRAINING)
      fail($sformatf("channel %0d decided after the training had stopped", c));

    // Fail at a SYNC as soon as it is seen
    deadline = capture.start_cycle + evaluation_distance(capture) + 100;
    while (!capture.ended) begin
      if (capture.synced)
        fail($sformatf("channel %0d SYNC metric %0d from a search window of zero scores, expected END/NOSYNC", c,
                       capture.sync_metric));
      if (captures[c].size() > index + 1 || core_cycle > deadline)
        fail($sformatf("channel %0d capture did not end at its window evaluation", c));
      core_cycles(1);
    end
    if (capture.end_code != END_NOSYNC || capture.end_metric != 0)
      fail($sformatf("channel %0d capture ended with code %0d metric %0d, expected END/NOSYNC metric 0", c,
                     capture.end_code, capture.end_metric));
    if (model.channel[c].best_score != 0)
      fail($sformatf("channel %0d search window held a score of %0d in the model, so it was not all zero", c,
                     model.channel[c].best_score));
    note($sformatf("channel %0d END code NOSYNC metric 0, %0d cycles after the decision", c,
                   capture.end_cycle - capture.start_cycle));

    // Read the state once the status loop has renewed
    fabric_cycles(80);
    reg_read(base(c) + STATUS0, status);
    if (status[1:0] != 2'd0)
      fail($sformatf("channel %0d STATUS0 shows state %0d after END/NOSYNC, expected IDLE", c, status[1:0]));
    check_counters(c);
    note($sformatf("channel %0d in IDLE by STATUS0", c));
  endtask

  // Strong training, zeros, then a weaker training that only det_thr lets through
  task automatic zero_window_round(int c, int start);
    longint deadline;
    int first;
    int second;
    int threshold;
    int held;
    int limit;

    // Let mismatches with the model pass until the round ends, so that the
    // explicit checks name the fault
    held = mismatches;
    limit = mismatch_limit;
    mismatch_limit = 1 << 30;

    find_capture(c, start, 20 * CYCLES_US, first);
    zero_window_capture(c, start, first);
    threshold = captures[c][first].start_metric + int'(CFG1_RESET[4:0]);
    if (threshold > 255)
      threshold = 255;

    wait_sample(c, start + ZERO_TRAINING + ZERO_GAP + 1);
    deadline = adc_cycle[c][start + ZERO_TRAINING + ZERO_GAP] + 17 * CYCLES_US;
    while (captures[c].size() <= first + 1) begin
      if (core_cycle > deadline)
        fail($sformatf("channel %0d took no decision on a weaker training after END/NOSYNC, so it did not return to det_thr %0d",
                       c, int'(shadow[c][0][31:24])));
      core_cycles(1);
    end
    second = first + 1;
    if (captures[c][second].start_metric >= threshold)
      fail($sformatf("channel %0d weaker training has metric %0d, not below the packet threshold %0d", c,
                     captures[c][second].start_metric, threshold));
    note($sformatf("channel %0d decided on metric %0d, below the threshold %0d of the capture before", c,
                   captures[c][second].start_metric, threshold));
    zero_window_capture(c, start + ZERO_TRAINING + ZERO_GAP, second);

    mismatch_limit = limit;
    if (mismatches > held)
      fail($sformatf("channel %0d: %0d mismatches with the model around the window evaluations", c, mismatches - held));
  endtask

  task automatic test_zero_window();
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    real noise[CHANNELS];
    int start[LANES];
    make_air(ZERO_FIRST + CHANNELS * ZERO_ROUND);
    watchdog_us = int'($realtime / 1000.0) + (ZERO_FIRST + CHANNELS * ZERO_ROUND) / SAMPLES_US + 20;

    // Put every round's trainings on every channel, with no noise, so the air is exactly 0 between them
    for (int r = 0; r < CHANNELS; r++) begin
      start[r] = ZERO_FIRST + r * ZERO_ROUND;
      for (int c = 0; c < CHANNELS; c++) begin
        void'(place(c, 0, start[r], ZERO_LEVEL, 0.0, ZERO_TRAINING));
        void'(place(c, 0, start[r] + ZERO_TRAINING + ZERO_GAP, ZERO_WEAK_LEVEL, 0.0, ZERO_TRAINING));
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      noise[c] = 0.0;
    finish_air(noise);

    default_config(cfg0, cfg1, cfg2);
    for (int c = 0; c < CHANNELS; c++) begin
      cfg0[c] = (c == 0) ? CFG0_RESET | 32'h1 : CFG0_RESET;
      cfg1[c] = zero_window_cfg1();
    end
    power_up(cfg0, cfg1, cfg2);

    for (int r = 0; r < CHANNELS; r++) begin
      // Enable channel r alone
      if (r > 0) begin
        reg_write(base(r - 1) + CFG0, CFG0_RESET);
        shadow[r - 1][0] = CFG0_RESET;
        reg_write(base(r) + CFG0, CFG0_RESET | 32'h1);
        shadow[r][0] = CFG0_RESET | 32'h1;
        settle_config();
        if (adc_index[r] >= start[r])
          fail($sformatf("channel %0d was enabled after its training had begun", r));
      end
      note($sformatf("channel %0d enabled alone, lts_offset -128", r));
      zero_window_round(r, start[r]);
    end

    // Every channel gave START and END/NOSYNC twice, in its own round, and never SYNC
    for (int c = 0; c < CHANNELS; c++) begin
      if (events[c].size() != 4 || events[c][0].code != START || events[c][1].code != END_NOSYNC ||
          events[c][2].code != START || events[c][3].code != END_NOSYNC)
        fail($sformatf("channel %0d gave %0d events, expected START and END/NOSYNC twice", c, events[c].size()));
      check_signature(c);
    end
    note($sformatf("%0d channels ended two zero windows each with END/NOSYNC", CHANNELS));
  endtask

  // Core reset falling just after a fabric reset, seen from AHB. hresetn is
  // low for four hclk cycles and the slave takes its first transfer at edge
  // E0. rst_core_n falls between E(k) and E(k+1) and stays low for 50 ns. The
  // fall lands mid-cycle, so in a zero-delay simulation the synchronizer's
  // first flop takes it at E(k+1) and GSTATUS[0] rises at E(k+2): the address
  // phase at E(k+3) is the first to see it, and the third edge allowed for an
  // asynchronous arrival never applies. Its fall follows by the same rule two
  // hclk edges after the core's synchronized release.
  localparam int GSTATUS_SCAN = 0;
  localparam int GSTATUS_STATUS_READS = 1;
  localparam int GSTATUS_CONFIG_WRITES = 2;

  bit gstatus_watch;
  real gstatus_taken_time[$];
  logic [11:0] gstatus_taken_address[$];

  // Note the address phases that the slave takes
  always @(posedge hclk)
    if (gstatus_watch && hresetn && ahb_hsel && ahb_hready && ahb_htrans[1]) begin
      gstatus_taken_time.push_back($realtime);
      gstatus_taken_address.push_back(ahb_haddr);
    end

  task automatic reset_gstatus_round(int round, int kind, int fall, int c);
    logic [11:0] address[$];
    bit write[$];
    logic [31:0] data[$];
    int ids[$];
    logic [31:0] values[$];
    logic errors[$];
    real hclk_period;
    real edge_zero;
    real release_time;
    int first_seen;
    int last_seen;
    int held;
    int limit;
    int errored;
    string kind_name;

    // Queue the transfers of the round's kind
    case (kind)
      GSTATUS_SCAN: begin
        kind_name = "GSTATUS reads";
        for (int n = 0; n < fall + 4; n++)
          address.push_back(GSTATUS);
        address.push_back(base(c) + STATUS0);
        address.push_back(base(c) + CFG1);
        for (int n = 0; n < 8; n++)
          address.push_back(GSTATUS);
        address.push_back(base(c) + STATUS0);
      end
      GSTATUS_STATUS_READS: begin
        kind_name = "STATUS0 reads";
        for (int n = 0; n < 14; n++)
          address.push_back(base(c) + STATUS0);
      end
      default: begin
        kind_name = "CFG1 writes";
        for (int n = 0; n < fall + 6; n++)
          address.push_back(base(c) + CFG1);
        for (int n = 0; n < 8; n++)
          address.push_back(GSTATUS);
      end
    endcase
    foreach (address[n]) begin
      write.push_back(address[n] == base(c) + CFG1);
      data.push_back(make_cfg1(1 + n, -1 - n, 80 + n, 20 + n));
    end

    // Let mismatches with the model pass until the checks below have named the fault
    held = mismatches;
    limit = mismatch_limit;
    mismatch_limit = 1 << 30;

    // Fabric reset for four hclk cycles, released with the transfers queued for E0
    hclk_period = 2.0 * period_ns;
    @(posedge hclk);
    #(fabric_drive / 2.0);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(fabric_drive / 2.0);
    hresetn = 1'b1;
    for (int other = 0; other < CHANNELS; other++)
      shadow[other] = '{CFG0_RESET, CFG1_RESET, CFG2_RESET};
    gstatus_taken_time.delete();
    gstatus_taken_address.delete();
    gstatus_watch = 1'b1;
    foreach (address[n])
      ids.push_back(ahb.push(1'b1, 2'b10, address[n], write[n], 3'd2, data[n]));

    // Core reset of 50 ns from mid-cycle after E(fall), alongside the transfers
    fork
      begin
        @(posedge hclk);
        edge_zero = $realtime;
        repeat (fall) @(posedge hclk);
        #(((fall % 2 == 0) ? 0.35 : 0.5) * hclk_period);
        rst_core_n = 1'b0;
        #(8.0 * period_ns);
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_core);
        release_time = $realtime;
      end
      foreach (ids[n]) begin
        logic [31:0] value;
        logic error;
        ahb.wait_done(ids[n], value, error);
        values.push_back(value);
        errors.push_back(error);
      end
    join
    gstatus_watch = 1'b0;

    // Edges at which an address phase sees GSTATUS[0] set
    first_seen = fall + 3;
    last_seen = int'($ceil((release_time - edge_zero) / hclk_period)) + 1;
    if (gstatus_taken_time.size() != address.size())
      fail($sformatf("round %0d: the slave took %0d address phases for %0d transfers", round,
                     gstatus_taken_time.size(), address.size()));

    // Check each transfer against the edge that took it
    errored = 0;
    foreach (address[n]) begin
      int edge_index;
      bit seen;
      string what;
      edge_index = int'($floor((gstatus_taken_time[n] - edge_zero) / hclk_period + 0.5));
      seen = edge_index >= first_seen && edge_index <= last_seen;
      what = (address[n] == GSTATUS) ? "GSTATUS read" : write[n] ? "CFG1 write" : "STATUS0 read";
      if (gstatus_taken_address[n] !== address[n])
        fail($sformatf("round %0d: address phase %0d took %h, queued %h", round, n, gstatus_taken_address[n],
                       address[n]));
      if (n == 0 && edge_index != 0)
        fail($sformatf("round %0d: the first transfer after hresetn was taken at E%0d, not E0", round, edge_index));
      if (address[n] == GSTATUS) begin
        if (errors[n] !== 1'b0)
          fail($sformatf("round %0d: GSTATUS read sampled at E%0d answered ERROR", round, edge_index));
        if (values[n][0] !== seen)
          fail($sformatf("round %0d: GSTATUS read sampled at E%0d shows bit 0 %s, expected %s (core reset fell between E%0d and E%0d, GSTATUS[0] expected from E%0d to E%0d)",
                         round, edge_index, values[n][0] ? "set" : "clear", seen ? "set" : "clear", fall, fall + 1,
                         first_seen, last_seen));
      end else begin
        if (errors[n] !== seen)
          fail($sformatf("round %0d: channel %0d %s sampled at E%0d answered %s, expected %s (core reset fell between E%0d and E%0d, GSTATUS[0] expected from E%0d to E%0d)",
                         round, c, what, edge_index, response_name(errors[n]), response_name(seen), fall, fall + 1,
                         first_seen, last_seen));
        if (seen && !write[n] && values[n] !== 32'h0)
          fail($sformatf("round %0d: errored STATUS0 read at E%0d returned %h", round, edge_index, values[n]));
        if (seen)
          errored++;

        // Keep the last write answered OKAY
        if (write[n] && !seen)
          shadow[c][1] = data[n] & CFG1_MASK;
      end
    end
    if (errored == 0)
      fail($sformatf("round %0d: no channel access fell while GSTATUS[0] was set", round));
    note($sformatf("round %0d, %s on channel %0d: core reset fell between E%0d and E%0d, GSTATUS[0] seen from E%0d to E%0d, %0d channel accesses answered ERROR",
                   round, kind_name, c, fall, fall + 1, first_seen, last_seen, errored));

    mismatch_limit = limit;
    if (mismatches > held)
      fail($sformatf("round %0d: %0d mismatches with the model", round, mismatches - held));

    // Configuration as a read returns it, a write answered ERROR not kept
    settle_config();
    for (int other = 0; other < CHANNELS; other++) begin
      for (int r = 0; r < 3; r++)
        check_shadow(other, r);
      check_signature(other);
    end
  endtask

  task automatic test_reset_gstatus();
    bbrx_packet packet[CHANNELS];
    real noise[CHANNELS];
    int later[CHANNELS];
    int index;
    int round;
    make_air(125 * SAMPLES_US);
    for (int c = 0; c < CHANNELS; c++) begin
      void'(place(c, 1, SAMPLES_US + 3 * c, 280.0, 40.0e3 - 30.0e3 * c, 8 * SAMPLES_US));
      later[c] = 60 * SAMPLES_US + 5 * c;
      packet[c] = place(c, 2, later[c], 260.0 + 10.0 * c, -50.0e3 + 20.0e3 * c);
      noise[c] = noise_for_snr(270.0, 30.0);
    end
    finish_air(noise);
    default_power_up();

    // Begin in a capture of a short training, then sweep the fall over three cycles for each kind of transfer
    find_capture(0, SAMPLES_US, 20 * CYCLES_US, index);
    note("core resets after fabric resets, from a capture in SYNC");
    round = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int fall = 0; fall < 3; fall++) begin
        reset_gstatus_round(round, kind, fall, round % CHANNELS);
        round++;
      end

    // Enable the channels again and receive a packet on each
    if (adc_index[0] >= later[0] - 4 * SAMPLES_US)
      fail("the reset rounds ran into the packets that follow them");
    for (int c = 0; c < CHANNELS; c++)
      configure(c, CFG0_RESET | 32'h1, CFG1_RESET, CFG2_RESET);
    settle_config();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < 3; r++)
        check_shadow(c, r);
      check_signature(c);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      find_capture(c, later[c], 20 * CYCLES_US, index);
      if (captures[c][index].start_code != START)
        fail($sformatf("channel %0d first packet after the resets began with code %0d", c, captures[c][index].start_code));
      wait_symbols(c, index, packet[c].symbols, 100 * CYCLES_US);
    end
    fabric_cycles(80);
    for (int c = 0; c < CHANNELS; c++)
      check_counters(c);
    note($sformatf("%0d rounds, then a packet received on each of %0d channels", round, CHANNELS));
  endtask

  // Stop a run that hangs, after 500 us at the nominal period or the longer
  // time that a test sets
  task automatic watchdog();
    while ($realtime < watchdog_us * CYCLES_US * period_ns)
      #(CYCLES_US * period_ns);
    fail($sformatf("watchdog expired at core cycle %0d", core_cycle));
  endtask

  // Restarts on a packet 6 dB stronger arriving 10 us into a short training at another offset. The earlier short
  // training runs about 20 samples past a decision 38 to 40 samples into the new packet, so every estimate is
  // checked against the new packet's offset as well as against the model.
  localparam int RESTART_OFFSET_RUNS = 18;
  localparam int RESTART_OFFSET_FIRST = 10 * SAMPLES_US;
  localparam int RESTART_OFFSET_SPACING = 140 * SAMPLES_US;
  localparam int RESTART_OFFSET_STAGGER = 8 * SAMPLES_US;
  localparam int RESTART_OFFSET_ARRIVAL = 10 * SAMPLES_US;
  localparam real RESTART_OFFSET_EARLIER_LEVEL = 200.0;
  localparam real RESTART_OFFSET_LATER_LEVEL = 400.0;
  localparam real RESTART_OFFSET_EARLIER_HZ = 30.0e3;
  localparam real RESTART_OFFSET_LATER_HZ = -40.0e3;
  localparam longint RESTART_OFFSET_SEED = 64'd40030;

  // Antenna gains of 1 and 0.8 at random phases
  function automatic void restart_offset_gains(output real gain_re[2], output real gain_im[2]);
    real magnitude[2];
    magnitude = '{1.0, 0.8};
    for (int a = 0; a < 2; a++) begin
      real angle;
      angle = 2.0 * PI * rng.uniform();
      gain_re[a] = magnitude[a] * $cos(angle);
      gain_im[a] = magnitude[a] * $sin(angle);
    end
  endfunction

  // Count the live samples of a packet up to the one whose candidate decided. The event reaches the port 13 cycles
  // after that sample was driven: port register, decimator (s = a + 4), candidate and decision (s + 6), event
  // stages (two cycles).
  task automatic restart_offset_decision(int c, int index, int arrival, output int decision);
    longint driven;
    driven = captures[c][index].start_cycle - 13;
    decision = -1;
    for (int n = arrival; n < arrival + 400 && n < adc_cycle[c].size(); n++)
      if (adc_cycle[c][n] == driven)
        decision = (n - arrival) / 2 + 1;
    if (decision < 1)
      fail($sformatf("channel %0d decision at cycle %0d matches no sample of the packet at ADC sample %0d", c,
                     captures[c][index].start_cycle, arrival));
  endtask

  task automatic test_restart_offset();
    bbrx_packet later[LANES][RESTART_OFFSET_RUNS];
    int start[LANES][RESTART_OFFSET_RUNS];
    int arrival[LANES][RESTART_OFFSET_RUNS];
    int index[LANES][RESTART_OFFSET_RUNS];
    int misses[LANES];
    real worst_error[LANES];
    real worst_symbol[LANES];
    real noise[CHANNELS];
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    int total_misses;
    string counts;

    // Build the scene from a fixed seed, whatever +seed says
    rng = new(RESTART_OFFSET_SEED);
    make_air(RESTART_OFFSET_FIRST + RESTART_OFFSET_RUNS * RESTART_OFFSET_SPACING + 10 * SAMPLES_US);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < RESTART_OFFSET_RUNS; k++) begin
        bbrx_packet earlier;
        real gain_re[2];
        real gain_im[2];
        start[c][k] = RESTART_OFFSET_FIRST + k * RESTART_OFFSET_SPACING + c * (RESTART_OFFSET_STAGGER + 1);
        arrival[c][k] = start[c][k] + RESTART_OFFSET_ARRIVAL + (k + c) % 4;

        // Send the earlier packet's short training alone
        earlier = new(0, rng);
        restart_offset_gains(gain_re, gain_im);
        air[c].add_packet(earlier, start[c][k], RESTART_OFFSET_EARLIER_LEVEL, RESTART_OFFSET_EARLIER_HZ, gain_re,
                          gain_im, 2.0 * PI * rng.uniform(), 2 * earlier.sts_length);
        later[c][k] = new(2, rng);
        restart_offset_gains(gain_re, gain_im);
        air[c].add_packet(later[c][k], arrival[c][k], RESTART_OFFSET_LATER_LEVEL, RESTART_OFFSET_LATER_HZ, gain_re,
                          gain_im, 2.0 * PI * rng.uniform());
      end
      noise[c] = noise_for_snr(RESTART_OFFSET_LATER_LEVEL, 30.0);
      misses[c] = 0;
      worst_error[c] = 0.0;
      worst_symbol[c] = -99.0;
    end
    finish_air(noise);
    watchdog_us = int'($realtime / 1000.0) + RESTART_OFFSET_FIRST / SAMPLES_US +
                  RESTART_OFFSET_RUNS * RESTART_OFFSET_SPACING / SAMPLES_US + 100;

    // Configure end_thr 117 and end_time 40, otherwise the defaults
    for (int c = 0; c < CHANNELS; c++) begin
      cfg0[c] = make_cfg0(1'b1, 10, 12, 32, 64);
      cfg1[c] = make_cfg1(16, -4, 117, 40);
      cfg2[c] = CFG2_RESET;
    end
    power_up(cfg0, cfg1, cfg2);
    note($sformatf("%0d restarts on each of %0d channels: short training at level %.0f and %.0f kHz, then a packet at level %.0f and %.0f kHz, 10 us in",
                   RESTART_OFFSET_RUNS, CHANNELS, RESTART_OFFSET_EARLIER_LEVEL, RESTART_OFFSET_EARLIER_HZ / 1.0e3,
                   RESTART_OFFSET_LATER_LEVEL, RESTART_OFFSET_LATER_HZ / 1.0e3));

    for (int k = 0; k < RESTART_OFFSET_RUNS; k++) begin
      // Read each channel's estimate while its new packet is received
      for (int c = 0; c < CHANNELS; c++) begin
        int first;
        int decision;
        real estimate;
        real error;
        find_capture(c, start[c][k], 20 * CYCLES_US, first);
        if (captures[c][first].start_code != START)
          fail($sformatf("channel %0d restart %0d: the short training gave code %0d, not START", c, k,
                         captures[c][first].start_code));
        find_capture(c, arrival[c][k], 20 * CYCLES_US, index[c][k]);
        if (captures[c][index[c][k]].start_code != RESTART || index[c][k] != first + 1)
          fail($sformatf("channel %0d restart %0d: the stronger packet gave code %0d, not RESTART", c, k,
                         captures[c][index[c][k]].start_code));
        if (CHANNELS > 1)
          check_other_busy(k, c, captures[c][index[c][k]].start_cycle);
        restart_offset_decision(c, index[c][k], arrival[c][k], decision);
        wait_synced(c, index[c][k], 45 * CYCLES_US);
        fabric_cycles(100);
        read_offset(c, estimate);
        error = estimate - RESTART_OFFSET_LATER_HZ;
        if (error < 0.0)
          error = -error;
        if (error > worst_error[c])
          worst_error[c] = error;
        if (error > OFFSET_BOUND_HZ)
          misses[c]++;
        note($sformatf("channel %0d restart %0d arrival +%0d samples decision %0d estimate %.2f kHz error %.2f kHz%s", c, k,
                       arrival[c][k] - start[c][k] - RESTART_OFFSET_ARRIVAL, decision, estimate / 1.0e3,
                       error / 1.0e3, (error > OFFSET_BOUND_HZ) ? " over 3 kHz" : ""));
      end

      // Measure the data symbols once each packet has ended by power
      for (int c = 0; c < CHANNELS; c++) begin
        bbrx_capture capture;
        real worst;
        wait_ended(c, index[c][k], 100 * CYCLES_US);
        capture = captures[c][index[c][k]];
        if (capture.end_code != END_POWER || capture.symbols.size() != later[c][k].symbols)
          fail($sformatf("channel %0d restart %0d: %0d of %0d symbols delivered, end code %0d", c, k,
                         capture.symbols.size(), later[c][k].symbols, capture.end_code));
        worst = -99.0;
        for (int s = 1; s < later[c][k].symbols; s++) begin
          real error_db;
          error_db = symbol_error_db(capture.symbols[s], later[c][k], s, -2);
          if (error_db > worst)
            worst = error_db;
        end
        if (worst > worst_symbol[c])
          worst_symbol[c] = worst;
        note($sformatf("channel %0d restart %0d worst data symbol %.1f dB", c, k, worst));
      end
    end

    // Check the carrier-offset bound over every restart, then the constellation bound
    total_misses = 0;
    counts = "";
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d: %0d of %0d estimates more than 3 kHz from %.0f kHz, worst error %.2f kHz, worst data symbol %.1f dB",
                     c, misses[c], RESTART_OFFSET_RUNS, RESTART_OFFSET_LATER_HZ / 1.0e3, worst_error[c] / 1.0e3,
                     worst_symbol[c]));
      total_misses += misses[c];
      counts = {counts, $sformatf("%s%0d on channel %0d", (c > 0) ? ", " : "", misses[c], c)};
    end
    if (total_misses > 0)
      fail($sformatf("%0d of %0d carrier-offset estimates are more than 3 kHz from the new packet's offset (%s)",
                     total_misses, RESTART_OFFSET_RUNS * CHANNELS, counts));
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < RESTART_OFFSET_RUNS; k++)
        check_constellation(c, index[c][k], later[c][k], -2);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "long_offset": test_long_offset();
      "restart": test_restart();
      "restart_offset": test_restart_offset();
      "ends": test_ends();
      "nosync": test_nosync();
      "noisy_timing": test_noisy_timing();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_min": test_reset_min();
      "overrun": test_overrun();
      "ahb": test_ahb();
      "bist": test_bist();
      "backoff_write": test_backoff_write();
      "zero_window": test_zero_window();
      "reset_gstatus": test_reset_gstatus();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Assert both resets and return the inputs and the bench's per-channel
  // state to their values at time zero
  task automatic reset_bench();
    core_cycles(1);
    #(0.3 * period_ns);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    core_cycles(8);
    for (int c = 0; c < CHANNELS; c++) begin
      adc_mode[c] = 0;
      adc_next[c] = core_cycle + 16 + 3 * c;
      adc_index[c] = 0;
      adc_gap[c] = 8;
      adc_gaps[c].delete();
      adc_last_accept[c] = -1000;
      adc_drops[c] = 0;
      adc_counting[c] = 1'b0;
      partial[c] = null;
      shadow[c] = '{CFG0_RESET, CFG1_RESET, CFG2_RESET};
    end
    bist_en = 1'b0;
    bist_sel = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    scan_mode = 1'b0;
    timing_check = 1'b1;
  endtask

  // Set up, start the clocks and run the test that +test names
  initial begin
    initialize();
    fork
      run_core_clock();
      run_fabric_clock();
      watchdog();
    join_none

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    rng = new(longint'(seed) * 64'd1000003 + 64'd17);
    filler = new(longint'(seed) + 64'd99);
    model = new();
    model.core_reset_fall();
    model.fabric_reset_fall();

    // Release both resets from time zero and assert them again, so that the
    // internal resets fall too: a register on a gated clock takes its
    // asynchronous reset only from that edge in a two-state simulation
    fabric_cycles(3);
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    core_cycles(6);
    #(0.3 * period_ns);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    if (!bbrx_packet::lts_signs_match(LTS_REAL, LTS_IMAG))
      fail("long training signs of the generator disagree with the correlator words");
    note($sformatf("seed %0d, core period %.3f ns", seed, period_ns));
    run_test();
    note($sformatf("done at core cycle %0d", core_cycle));

    // Follow with a second test from reset where +then names one
    if ($value$plusargs("then=%s", next_test)) begin
      reset_bench();
      test_name = next_test;
      note("both domains reset for this test");
      run_test();
      note($sformatf("done at core cycle %0d", core_cycle));
    end
    if (mismatches > 0)
      fail($sformatf("%0d mismatches with the model", mismatches));
    $display("BENCH PASS");
    $finish;
  end

endmodule
