// Changde-BBRX top-level testbench

`timescale 1ns/1ps

module bbrx_tb;
  import bbrx_signal_pkg::*;
  import bbrx_model_pkg::*;

  // The design's own CHANNELS, which the bench never overrides
  localparam int CHANNELS = 1;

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

  bbrx dut (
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
  int seed;
  longint core_cycle;
  longint fabric_cycle;
  bit checking;
  bit read_phase;
  bit timing_check;
  bit verbose;
  int mismatches;
  int mismatch_limit;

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
    end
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
    bit [2:0] flags[8];
    int second_offset[8];
    bit noise_set[CHANNELS];
    real noise[CHANNELS];
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    string file;

    file = "tests/cases/restart.memh";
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
      flags[k] = w[11][2:0];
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
  // symbol and a decision in the evaluation cycle
  task automatic check_restart_case(int k, int c, int first_start, int arrival, int offset, bit [2:0] flags);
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

  // End by power, by abort in SYNC and in RECEIVE, and by symbol limit
  task automatic test_ends();
    bbrx_packet packet[3];
    real noise[CHANNELS];
    int start[3];
    int index[4];
    logic [31:0] cfg0[CHANNELS];
    logic [31:0] cfg1[CHANNELS];
    logic [31:0] cfg2[CHANNELS];
    logic [31:0] value;
    longint abort_cycle;
    make_air(260 * SAMPLES_US);
    start = '{1 * SAMPLES_US, 102 * SAMPLES_US + 1, 186 * SAMPLES_US};
    packet[0] = place(0, 2, start[0], 300.0, 20.0e3);
    packet[1] = place(0, 4, start[1], 300.0, 90.0e3);
    packet[2] = place(0, 2, start[2], 1600.0, -70.0e3);
    for (int c = 0; c < CHANNELS; c++)
      noise[c] = noise_for_snr(300.0, 28.0);
    finish_air(noise);

    // End the first packet by power with end_time 0, which acts as 1
    default_config(cfg0, cfg1, cfg2);
    cfg1[0] = make_cfg1(16, -4, 100, 0);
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
    fabric_cycles(80);
    check_counters(0);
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
    note("BIST entry with a packet in RECEIVE");
    bist_enter();
    core_cycles(6);
    wait_ended(0, index, 100);
    if (captures[0][index].end_code != END_CUT)
      fail($sformatf("packet ended with code %0d on BIST entry", captures[0][index].end_code));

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

  // Stop a run that hangs, after 500 us at the nominal period
  task automatic watchdog();
    #(500.0 * CYCLES_US * period_ns);
    fail($sformatf("watchdog expired at core cycle %0d", core_cycle));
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
    case (test_name)
      "workload": test_workload();
      "long_offset": test_long_offset();
      "restart": test_restart();
      "ends": test_ends();
      "nosync": test_nosync();
      "noisy_timing": test_noisy_timing();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_min": test_reset_min();
      "overrun": test_overrun();
      "ahb": test_ahb();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("done at core cycle %0d", core_cycle));
    if (mismatches > 0)
      fail($sformatf("%0d mismatches with the model", mismatches));
    $display("BENCH PASS");
    $finish;
  end

endmodule
