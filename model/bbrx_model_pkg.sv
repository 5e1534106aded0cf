// Changde-BBRX reference model

package bbrx_model_pkg;

  // Rounding and saturation

  function automatic longint rnd(longint x, int k);
    if (k <= 0)
      return x;
    return (x + (longint'(1) << (k - 1))) >>> k;
  endfunction

  function automatic longint sat(longint x, int n);
    longint high;
    longint low;
    high = (longint'(1) << (n - 1)) - 1;
    low = -(longint'(1) << (n - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint usat(longint x, int n);
    longint high;
    high = (longint'(1) << n) - 1;
    if (x > high)
      return high;
    if (x < 0)
      return 0;
    return x;
  endfunction

  function automatic int sign_extend(longint value, int n);
    longint field;
    field = value & ((longint'(1) << n) - 1);
    if (field >= (longint'(1) << (n - 1)))
      field = field - (longint'(1) << n);
    return int'(field);
  endfunction

  // Magnitude and log metric

  function automatic longint magnitude_abs(longint x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic longint mag(longint a, longint b);
    longint x;
    longint y;
    x = magnitude_abs(a);
    y = magnitude_abs(b);
    if (x >= y)
      return x + (y >>> 1);
    return y + (x >>> 1);
  endfunction

  function automatic int bit_length(longint v);
    int n;
    n = 0;
    while (v > 0) begin
      v = v >>> 1;
      n++;
    end
    return n;
  endfunction

  function automatic int lg(longint v);
    int e;
    longint fraction;
    if (v <= 0)
      return 0;
    e = bit_length(v) - 1;
    if (e >= 3)
      fraction = v >>> (e - 3);
    else
      fraction = v << (3 - e);
    return 8 * e + int'(fraction & 7);
  endfunction

  function automatic int gain_tag(int zi, int zq);
    longint largest;
    largest = magnitude_abs(longint'(zi));
    if (magnitude_abs(longint'(zq)) > largest)
      largest = magnitude_abs(longint'(zq));
    return bit_length(largest);
  endfunction

  // Long training sequence

  localparam logic [63:0] LTS_REAL_SIGN = 64'h862467d937cc48c2;
  localparam logic [63:0] LTS_IMAG_SIGN = 64'h3084fc1e0f81bde6;
  // Bin m is -1 in the long training symbol where bit m is set
  localparam logic [63:0] LTS_BIN_NEGATIVE = 64'h0a60530000567d4c;

  // Signal-processing blocks. They are static functions of a class so that each one
  // compiles as a single routine instead of being expanded at every call.
  class bbrx_dsp;

    // CORDIC

    static function automatic int cordic_angle(int i);
      case (i)
        0: return 8192;
        1: return 4836;
        2: return 2555;
        3: return 1297;
        4: return 651;
        5: return 326;
        6: return 163;
        7: return 81;
        8: return 41;
        9: return 20;
        10: return 10;
        11: return 5;
        12: return 3;
        13: return 1;
        14: return 1;
        default: return 0;
      endcase
    endfunction

    // Angle of S in 2pi/2^16 units
    static function automatic int cordic_vector(longint sr, longint si);
      longint x;
      longint y;
      longint next_x;
      int z;
      int shift;
      if (sr == 0 && si == 0)
        return 0;
      shift = bit_length((magnitude_abs(sr) > magnitude_abs(si)) ? magnitude_abs(sr) : magnitude_abs(si)) - 14;
      if (shift < 0) begin
        x = sr <<< -shift;
        y = si <<< -shift;
      end else begin
        x = sr >>> shift;
        y = si >>> shift;
      end
      z = 0;
      if (x < 0) begin
        x = -x;
        y = -y;
        z = -32768;
      end
      for (int i = 0; i < 16; i++) begin
        if (y >= 0) begin
          next_x = x + (y >>> i);
          y = y - (x >>> i);
          z = z + cordic_angle(i);
        end else begin
          next_x = x - (y >>> i);
          y = y + (x >>> i);
          z = z - cordic_angle(i);
        end
        x = next_x;
      end
      return sign_extend(longint'(z), 16);
    endfunction

    // Rotate (I, Q) by -phi, phi in 2pi/2^16 units
    static function automatic void cordic_rotate(input int phi, input int in_i, input int in_q,
                                          output int out_i, output int out_q);
      int t;
      longint x;
      longint y;
      longint next_x;
      longint swap;
      t = sign_extend(-longint'(phi), 16);
      x = longint'(in_i);
      y = longint'(in_q);
      if (t > 16384) begin
        swap = x;
        x = -y;
        y = swap;
        t = t - 16384;
      end else if (t < -16384) begin
        swap = x;
        x = y;
        y = -swap;
        t = t + 16384;
      end
      x = 4 * x;
      y = 4 * y;
      for (int i = 0; i < 14; i++) begin
        if (t >= 0) begin
          next_x = x - (y >>> i);
          y = y + (x >>> i);
          t = t - cordic_angle(i);
        end else begin
          next_x = x + (y >>> i);
          y = y - (x >>> i);
          t = t + cordic_angle(i);
        end
        x = next_x;
      end
      out_i = int'(sat(rnd(x * 19898, 17), 14));
      out_q = int'(sat(rnd(y * 19898, 17), 14));
    endfunction

    // FFT

    static function automatic int bitrev6(int m);
      int r;
      r = 0;
      for (int b = 0; b < 6; b++)
        if ((m & (1 << b)) != 0)
          r = r | (1 << (5 - b));
      return r;
    endfunction

    // W_64^k in Q14
    static function automatic void twiddle(input int k, output int wr, output int wi);
      real angle;
      angle = 2.0 * 3.14159265358979323846 * real'(k) / 64.0;
      wr = $rtoi($floor(16384.0 * $cos(angle) + 0.5));
      wi = $rtoi($floor(-16384.0 * $sin(angle) + 0.5));
    endfunction

    static function automatic void butterfly(inout int ar, inout int ai, inout int br, inout int bi);
      int sum_r;
      int sum_i;
      sum_r = int'(sat(rnd(longint'(ar) + longint'(br), 1), 16));
      sum_i = int'(sat(rnd(longint'(ai) + longint'(bi), 1), 16));
      br = int'(sat(rnd(longint'(ar) - longint'(br), 1), 16));
      bi = int'(sat(rnd(longint'(ai) - longint'(bi), 1), 16));
      ar = sum_r;
      ai = sum_i;
    endfunction

    // Radix-2^2 block computation, output in natural bin order
    static function automatic void fft64(input int in_re [64], input int in_im [64],
                                  output int bin_re [64], output int bin_im [64]);
      int xr [64];
      int xi [64];
      int size;
      int half;
      int quarter;
      int start;
      int swap;
      int wr;
      int wi;
      int exponent;
      longint pr;
      longint pi;
      for (int m = 0; m < 64; m++) begin
        xr[m] = in_re[m];
        xi[m] = in_im[m];
      end
      for (int p = 0; p < 3; p++) begin
        size = 64 >> (2 * p);
        half = size / 2;
        quarter = size / 4;
        for (int base = 0; base < 64; base += size) begin
          // BF2I
          for (int m = 0; m < half; m++)
            butterfly(xr[base + m], xi[base + m], xr[base + m + half], xi[base + m + half]);

          // BF2II, -j on the second half
          for (int side = 0; side < 2; side++) begin
            start = base + side * half;
            for (int m = 0; m < quarter; m++) begin
              if (side == 1) begin
                swap = xr[start + m + quarter];
                xr[start + m + quarter] = xi[start + m + quarter];
                xi[start + m + quarter] = -swap;
              end
              butterfly(xr[start + m], xi[start + m], xr[start + m + quarter], xi[start + m + quarter]);
            end
          end

          // twiddles between stage pairs
          if (p < 2) begin
            for (int m = 0; m < size; m++) begin
              case (m / quarter)
                0: exponent = 0;
                1: exponent = 2;
                2: exponent = 1;
                default: exponent = 3;
              endcase
              twiddle((m % quarter) * exponent * (64 / size), wr, wi);
              pr = longint'(xr[base + m]) * wr - longint'(xi[base + m]) * wi;
              pi = longint'(xr[base + m]) * wi + longint'(xi[base + m]) * wr;
              xr[base + m] = int'(sat(rnd(pr, 14), 16));
              xi[base + m] = int'(sat(rnd(pi, 14), 16));
            end
          end
        end
      end
      for (int m = 0; m < 64; m++) begin
        bin_re[bitrev6(m)] = xr[m];
        bin_im[bitrev6(m)] = xi[m];
      end
    endfunction

    // Channel estimate of one antenna from the two long-training frames
    static function automatic int raw_estimate(int t1, int t2, bit negative);
      longint average;
      average = rnd(longint'(t1) + longint'(t2), 1);
      return int'(negative ? sat(-average, 16) : average);
    endfunction

    static function automatic int smooth_edge(int own, int neighbour);
      return int'(rnd(longint'(own) + longint'(neighbour), 1));
    endfunction

    static function automatic int smooth_inside(int left, int own, int right);
      return int'(sat(rnd(21845 * (longint'(left) + longint'(own) + longint'(right)), 16), 16));
    endfunction

    static function automatic void estimate(input int t1_re [64], input int t1_im [64],
                                            input int t2_re [64], input int t2_im [64],
                                            output int est_re [64], output int est_im [64]);
      int raw_re [64];
      int raw_im [64];
      int order [52];
      int m;
      int left;
      int right;
      for (int k = 0; k < 26; k++) begin
        order[k] = 38 + k;
        order[26 + k] = 1 + k;
      end
      for (int b = 0; b < 64; b++) begin
        raw_re[b] = raw_estimate(t1_re[b], t2_re[b], LTS_BIN_NEGATIVE[b]);
        raw_im[b] = raw_estimate(t1_im[b], t2_im[b], LTS_BIN_NEGATIVE[b]);
        est_re[b] = 0;
        est_im[b] = 0;
      end

      // smooth along the used carriers, -26 to -1 then +1 to +26
      for (int k = 0; k < 52; k++) begin
        m = order[k];
        if (k == 0 || k == 51) begin
          left = (k == 0) ? order[1] : order[50];
          est_re[m] = smooth_edge(raw_re[m], raw_re[left]);
          est_im[m] = smooth_edge(raw_im[m], raw_im[left]);
        end else begin
          left = order[k - 1];
          right = order[k + 1];
          est_re[m] = smooth_inside(raw_re[left], raw_re[m], raw_re[right]);
          est_im[m] = smooth_inside(raw_im[left], raw_im[m], raw_im[right]);
        end
      end
    endfunction

    // Magnitude of the long-training correlation over a 64-sample line, oldest sample at head
    static function automatic int lts_magnitude(input int line_i [64], input int line_q [64], input int head);
      longint acc_re;
      longint acc_im;
      int slot;
      int cr;
      int ci;
      acc_re = 0;
      acc_im = 0;
      for (int m = 0; m < 64; m++) begin
        slot = (head + m) % 64;
        cr = LTS_REAL_SIGN[m] ? -1 : 1;
        ci = LTS_IMAG_SIGN[m] ? -1 : 1;
        acc_re = acc_re + longint'(cr * line_i[slot] + ci * line_q[slot]);
        acc_im = acc_im + longint'(cr * line_q[slot] - ci * line_i[slot]);
      end
      return int'(mag(acc_re, acc_im));
    endfunction
  endclass

  function automatic bit used_bin(int m);
    return (m >= 1 && m <= 26) || (m >= 38 && m <= 63);
  endfunction

  // Event codes
  localparam int EVENT_NOSYNC = 0;
  localparam int EVENT_START = 1;
  localparam int EVENT_RESTART = 2;
  localparam int EVENT_SYNC = 3;
  localparam int EVENT_POWER = 4;
  localparam int EVENT_LIMIT = 5;
  localparam int EVENT_ABORT = 6;
  localparam int EVENT_CUT = 7;

  localparam int STATE_IDLE = 0;
  localparam int STATE_SYNC = 1;
  localparam int STATE_RECEIVE = 2;

  localparam logic [31:0] CFG0_RESET = 32'h40200C14;
  localparam logic [31:0] CFG1_RESET = 32'h2864FC10;
  localparam logic [31:0] CFG2_RESET = 32'h0A080000;
  localparam logic [31:0] CFG0_MASK = 32'hFF7F0F1F;
  localparam logic [31:0] CFG1_MASK = 32'hFFFFFF1F;
  localparam logic [31:0] CFG2_MASK = 32'h1F0F07FF;

  // Pipeline records

  typedef struct {
    longint due;
    longint read_cycle;
    int     generation;
    int     position;
    int     index;
    int     sample_i0;
    int     sample_q0;
    int     tag0;
    int     sample_i1;
    int     sample_q1;
    int     tag1;
    bit     stop;
    bit     first;
  } replay_t;

  typedef struct {
    longint due;
    int     generation;
    int     index;
    int     position;
    int     score;
  } score_t;

  typedef struct {
    longint due;
    int     generation;
    int     frame;
    int     bin;
  } output_t;

  // Memory macro behind its wrapper

  class bbrx_memory_model;
    int          words;
    bit          modelled;
    bit [63:0]   data [];
    bit [63:0]   known [];
    bit [63:0]   read_data;
    bit [63:0]   read_known;
    bit          output_pending;
    bit [63:0]   output_data;
    bit [63:0]   output_known;
    bit          staged_valid;
    int          staged_address;
    bit [63:0]   staged_data;
    bit          write_lost;
    bit          read_request;
    int          read_address;
    bit          write_request;
    int          write_address;
    bit [63:0]   write_data;

    function new(int size, bit functional_contents);
      words = size;
      modelled = functional_contents;
      data = new[size];
      known = new[size];
      foreach (data[a]) begin
        data[a] = '0;
        known[a] = '0;
      end
      read_data = '0;
      read_known = '0;
      reset();
    endfunction

    // Clear what the core reset clears, the contents stay
    function void reset();
      output_pending = 0;
      output_known = '0;
      staged_valid = 0;
      write_lost = 0;
      read_request = 0;
      write_request = 0;
      read_known = '0;
    endfunction

    function void forget_contents();
      foreach (known[a])
        known[a] = '0;
      read_known = '0;
      output_known = '0;
    endfunction

    // One clock edge: read register, one macro access, staging register
    function void tick(bit block, bit bist_mode, bit bist_men, bit bist_wen, bit bist_ren,
                       int bist_address, bit [63:0] bist_din, bit [63:0] bist_bm);
      bit write_done;
      int a;
      if (!output_pending && !read_request && !write_request && !staged_valid && !(bist_mode && bist_men))
        return;
      write_done = 0;
      a = bist_address % words;

      if (output_pending) begin
        read_data = output_data;
        read_known = output_known;
      end
      output_pending = 0;

      if (block) begin
        // A read in a blocked cycle leaves the read register undefined
        if (read_request && !bist_mode) begin
          output_pending = 1;
          output_known = '0;
        end
      end else if (bist_mode) begin
        if (bist_men && bist_wen) begin
          data[a] = (data[a] & ~bist_bm) | (bist_din & bist_bm);
          known[a] = known[a] | bist_bm;
          if (bist_ren) begin
            output_pending = 1;
            output_known = '0;
          end
        end else if (bist_men && bist_ren) begin
          output_pending = 1;
          output_data = data[a];
          output_known = known[a];
        end
      end else if (read_request) begin
        output_pending = 1;
        output_data = data[read_address];
        output_known = modelled ? known[read_address] : '0;
      end else if (staged_valid) begin
        data[staged_address] = staged_data;
        known[staged_address] = modelled ? '1 : '0;
        write_done = 1;
      end

      if (bist_mode) begin
        staged_valid = 0;
      end else if (write_request) begin
        if (staged_valid && !write_done)
          write_lost = 1;
        staged_valid = 1;
        staged_address = write_address;
        staged_data = write_data;
      end else if (write_done) begin
        staged_valid = 0;
      end
      read_request = 0;
      write_request = 0;
    endfunction
  endclass

  // One receive channel

  class bbrx_channel_model;
    // core copy of the configuration
    bit [31:0] cfg0;
    bit [31:0] cfg1;
    bit [31:0] cfg2;

    bbrx_memory_model preamble [2];
    bbrx_memory_model chest;
    bbrx_memory_model fftbuf;

    // port registers and outputs
    bit        ports_changed;
    bit        adc_valid_q;
    bit [47:0] adc_data_q;
    bit        dm_valid;
    int        dm_i;
    int        dm_q;
    int        dm_weight;
    int        dm_carrier;
    bit        dm_last;
    bit        event_valid;
    int        event_code;
    int        event_metric;
    bit        event_stage_valid;
    int        event_stage_code;
    int        event_stage_metric;

    // status
    int state;
    int overrun_count;
    int start_count;
    int restart_count;
    int sync_count;
    int end_count;
    int step;
    int last_sync_metric;
    int clip_count;

    // acceptance
    int gap;

    // DC removal and halfband
    longint dc_acc [2][2];
    int     halfband_history [2][2][11];
    bit     sample_odd;
    bit     decimated_pending;
    longint decimated_due;
    int     decimated_i [2];
    int     decimated_q [2];

    // live strobe and packer
    longint strobe_cycle;
    int     live_position;
    int     strobe_position;
    bit [31:0] even_half [2];
    bit [63:0] packed_word [2];
    bit     write_pending;
    int     write_address;

    // autocorrelator
    int     u_i [2][48];
    int     u_q [2][48];
    int     u_head;
    longint corr_re [2];
    longint corr_im [2];
    longint power [2];
    longint lag_power [2];
    int     estimator_count;
    int     window_backoff;
    int     fill;
    bit     fill_completed;
    bit     cand_valid [2];
    int     cand_metric [2];

    // capture controller
    int  threshold;
    int  current;
    int  generation;
    int  read_pointer;
    int  sample_index;
    bit  rewind_first;

    // estimator
    bit     estimator_armed;
    bit     step_pending;
    longint step_due;
    int     step_value;

    // replay pipeline
    replay_t derotate_queue [$];
    replay_t framer_queue [$];
    score_t  score_queue [$];
    output_t output_queue [$];

    // long-training correlator and search
    int  w_i [2][64];
    int  w_q [2][64];
    int  w_head;
    int  delayed_magnitude [64];
    int  magnitude_head;
    int  best_score;
    int  best_index;
    int  best_position;
    bit  evaluation_pending;
    longint evaluation_due;
    int  evaluation_generation;

    // packet end
    int  low_count;
    bit  power_recorded;
    int  end_distance;
    int  reads_since_end;
    bit  abort_pending;
    int  end_cause;

    // framer
    int  framer_mode;
    int  rewound_count;
    int  framed_count;
    int  zero_count;
    int  frames_started;
    bit  flush_pending;
    longint flush_due;
    int  flush_generation;

    // frames, FFT results and estimates
    int  frame_re [2][64];
    int  frame_im [2][64];
    bit  frame_real [4];
    int  bins_re [4][2][64];
    int  bins_im [4][2][64];
    int  estimate_re [2][64];
    int  estimate_im [2][64];

    localparam int FRAMER_IDLE = 0;
    localparam int FRAMER_RUN = 1;
    localparam int FRAMER_FLUSH = 2;
    localparam int FRAMER_DONE = 3;

    function new();
      for (int k = 0; k < 2; k++)
        preamble[k] = new(256, 1);
      chest = new(256, 0);
      fftbuf = new(64, 0);
      reset();
    endfunction

    function void reset();
      cfg0 = CFG0_RESET;
      cfg1 = CFG1_RESET;
      cfg2 = CFG2_RESET;
      adc_valid_q = 0;
      adc_data_q = '0;
      dm_valid = 0;
      dm_i = 0;
      dm_q = 0;
      dm_weight = 0;
      dm_carrier = 0;
      dm_last = 0;
      event_valid = 0;
      event_code = 0;
      event_metric = 0;
      event_stage_valid = 0;
      event_stage_code = 0;
      event_stage_metric = 0;
      state = STATE_IDLE;
      overrun_count = 0;
      start_count = 0;
      restart_count = 0;
      sync_count = 0;
      end_count = 0;
      step = 0;
      last_sync_metric = 0;
      clip_count = 0;
      gap = 8;
      for (int a = 0; a < 2; a++) begin
        for (int part = 0; part < 2; part++) begin
          dc_acc[a][part] = 0;
          for (int t = 0; t < 11; t++)
            halfband_history[a][part][t] = 0;
        end
        for (int t = 0; t < 48; t++) begin
          u_i[a][t] = 0;
          u_q[a][t] = 0;
        end
        for (int t = 0; t < 64; t++) begin
          w_i[a][t] = 0;
          w_q[a][t] = 0;
        end
        corr_re[a] = 0;
        corr_im[a] = 0;
        power[a] = 0;
        lag_power[a] = 0;
        cand_valid[a] = 0;
        cand_metric[a] = 0;
        even_half[a] = '0;
        packed_word[a] = '0;
        decimated_i[a] = 0;
        decimated_q[a] = 0;
      end
      sample_odd = 0;
      decimated_pending = 0;
      decimated_due = 0;
      strobe_cycle = -1000;
      live_position = 0;
      strobe_position = 0;
      write_pending = 0;
      write_address = 0;
      u_head = 0;
      fill = 0;
      fill_completed = 0;
      estimator_count = 0;
      window_backoff = 4;
      threshold = 0;
      current = 0;
      generation = 0;
      read_pointer = 0;
      sample_index = 0;
      rewind_first = 0;
      estimator_armed = 0;
      step_pending = 0;
      step_due = 0;
      step_value = 0;
      derotate_queue.delete();
      framer_queue.delete();
      score_queue.delete();
      output_queue.delete();
      w_head = 0;
      for (int t = 0; t < 64; t++)
        delayed_magnitude[t] = 0;
      magnitude_head = 0;
      clear_search();
      clear_end();
      clear_framer();
      frames_started = 0;
      for (int f = 0; f < 4; f++)
        frame_real[f] = 0;
      for (int k = 0; k < 2; k++)
        preamble[k].reset();
      chest.reset();
      fftbuf.reset();
    endfunction

    // Configuration fields

    function bit cfg_enable();
      return cfg0[0];
    endfunction

    function int cfg_dc_shift();
      return int'(cfg0[4:1]);
    endfunction

    function int cfg_plateau_level();
      return int'(cfg0[11:8]);
    endfunction

    function int cfg_backoff();
      return (cfg0[22:16] < 4) ? 4 : int'(cfg0[22:16]);
    endfunction

    function int cfg_det_thr();
      return int'(cfg0[31:24]);
    endfunction

    function int cfg_margin();
      return int'(cfg1[4:0]);
    endfunction

    function int cfg_lts_offset();
      return sign_extend(longint'(cfg1[15:8]), 8);
    endfunction

    function int cfg_end_thr();
      return int'(cfg1[23:16]);
    endfunction

    function int cfg_end_time();
      return (cfg1[31:24] == 0) ? 1 : int'(cfg1[31:24]);
    endfunction

    function int cfg_max_symbols();
      return int'(cfg2[10:0]);
    endfunction

    function int cfg_out_shift();
      return int'(cfg2[19:16]);
    endfunction

    function int cfg_weight_shift();
      return int'(cfg2[28:24]);
    endfunction

    function bit [15:0] signature();
      return cfg0[15:0] ^ cfg0[31:16] ^ cfg1[15:0] ^ cfg1[31:16] ^ cfg2[15:0] ^ cfg2[31:16];
    endfunction

    function bit [31:0] status_word(int k);
      case (k)
        0: return {signature(), 8'(overrun_count), 6'b0, 2'(state)};
        1: return {16'(restart_count), 16'(start_count)};
        2: return {16'(end_count), 16'(sync_count)};
        default: return {8'(clip_count), 8'(last_sync_metric), 16'(step)};
      endcase
    endfunction

    // Clear helpers

    function void clear_search();
      best_score = 0;
      best_index = 0;
      best_position = 0;
      evaluation_pending = 0;
      evaluation_due = 0;
      evaluation_generation = 0;
    endfunction

    function void clear_end();
      low_count = 0;
      power_recorded = 0;
      end_distance = 0;
      reads_since_end = 0;
      abort_pending = 0;
      end_cause = -1;
    endfunction

    function void clear_framer();
      framer_mode = FRAMER_IDLE;
      rewound_count = 0;
      framed_count = 0;
      zero_count = 0;
      flush_pending = 0;
      flush_due = 0;
      flush_generation = 0;
    endfunction

    function void note_end(int cause);
      if (end_cause < 0)
        end_cause = cause;
    endfunction

    function void return_to_idle();
      state = STATE_IDLE;
      generation++;
      rewind_first = 0;
      clear_search();
      clear_end();
      clear_framer();
    endfunction

    function void generate_event(int code, int metric);
      event_stage_valid = 1;
      event_stage_code = code;
      event_stage_metric = metric;
      case (code)
        EVENT_START: start_count = (start_count + 1) & 32'hFFFF;
        EVENT_RESTART: restart_count = (restart_count + 1) & 32'hFFFF;
        EVENT_SYNC: sync_count = (sync_count + 1) & 32'hFFFF;
        default: end_count = (end_count + 1) & 32'hFFFF;
      endcase
    endfunction

    // Front end, one accepted sample (cycle a)

    function void front_end(bit [47:0] samples);
      int x;
      int mean;
      int y;
      int shift;
      longint sum;
      shift = cfg_dc_shift();
      for (int a = 0; a < 2; a++) begin
        for (int part = 0; part < 2; part++) begin
          x = sign_extend(longint'(samples[24 * a + 12 * part +: 12]), 12);

          // remove DC
          if (shift == 0) begin
            y = x;
            dc_acc[a][part] = 0;
          end else begin
            mean = int'(sat(rnd(dc_acc[a][part], shift), 12));
            y = int'(sat(longint'(x) - longint'(mean), 12));
            dc_acc[a][part] = sat(dc_acc[a][part] + longint'(y), 28);
          end

          // decimate
          for (int t = 10; t > 0; t--)
            halfband_history[a][part][t] = halfband_history[a][part][t - 1];
          halfband_history[a][part][0] = y;
          if (sample_odd) begin
            sum = 3 * (longint'(halfband_history[a][part][0]) + longint'(halfband_history[a][part][10]))
                - 25 * (longint'(halfband_history[a][part][2]) + longint'(halfband_history[a][part][8]))
                + 150 * (longint'(halfband_history[a][part][4]) + longint'(halfband_history[a][part][6]))
                + 256 * longint'(halfband_history[a][part][5]);
            if (part == 0)
              decimated_i[a] = int'(sat(rnd(sum, 7), 14));
            else
              decimated_q[a] = int'(sat(rnd(sum, 7), 14));
          end
        end
      end
    endfunction

    // Live strobe (cycle s): packer and autocorrelator
    function void live_strobe(longint now);
      int tag;
      int ui;
      int uq;
      int old16_i;
      int old16_q;
      int old32_i;
      int old32_q;
      int old48_i;
      int old48_q;
      bit [31:0] half;

      strobe_cycle = now;
      strobe_position = live_position;
      fill_completed = 0;
      for (int a = 0; a < 2; a++) begin
        // pack
        tag = gain_tag(decimated_i[a], decimated_q[a]);
        half = {4'(tag), 14'(decimated_q[a]), 14'(decimated_i[a])};
        if (live_position % 2 == 0) begin
          even_half[a] = half;
        end else begin
          packed_word[a] = {half, even_half[a]};
        end

        // correlate at lag 16
        ui = int'(sat(rnd(longint'(decimated_i[a]), 4), 10));
        uq = int'(sat(rnd(longint'(decimated_q[a]), 4), 10));
        old16_i = u_i[a][(u_head + 48 - 16) % 48];
        old16_q = u_q[a][(u_head + 48 - 16) % 48];
        old32_i = u_i[a][(u_head + 48 - 32) % 48];
        old32_q = u_q[a][(u_head + 48 - 32) % 48];
        old48_i = u_i[a][u_head];
        old48_q = u_q[a][u_head];
        corr_re[a] = corr_re[a] + longint'(ui) * old16_i + longint'(uq) * old16_q;
        corr_im[a] = corr_im[a] + longint'(uq) * old16_i - longint'(ui) * old16_q;
        power[a] = power[a] + longint'(ui) * ui + longint'(uq) * uq;
        lag_power[a] = lag_power[a] + longint'(old16_i) * old16_i + longint'(old16_q) * old16_q;
        if (fill == 32) begin
          corr_re[a] = corr_re[a] - (longint'(old32_i) * old48_i + longint'(old32_q) * old48_q);
          corr_im[a] = corr_im[a] - (longint'(old32_q) * old48_i - longint'(old32_i) * old48_q);
          power[a] = power[a] - (longint'(old32_i) * old32_i + longint'(old32_q) * old32_q);
          lag_power[a] = lag_power[a] - (longint'(old48_i) * old48_i + longint'(old48_q) * old48_q);
        end
        u_i[a][u_head] = ui;
        u_q[a][u_head] = uq;
      end
      u_head = (u_head + 1) % 48;
      if (fill < 32)
        fill++;
      // the estimate takes the window that ends at the 80th sample after the decision
      if (estimator_count < 80) begin
        estimator_count++;
        fill_completed = (estimator_count == 80);
      end
      write_pending = (live_position % 2 == 1);
      write_address = live_position / 2;
      live_position = (live_position + 1) % 512;
    endfunction

    // Candidate registers, loaded at the edge that ends s+5
    function void candidates();
      longint level;
      for (int a = 0; a < 2; a++) begin
        level = mag(corr_re[a], corr_im[a]);
        cand_valid[a] = (fill == 32) && (16 * level >= longint'(cfg_plateau_level()) * ((power[a] >= lag_power[a]) ? power[a] : lag_power[a]));
        cand_metric[a] = lg(level);
      end
    endfunction

    // Replay read (cycle r)
    function void replay_read(longint now);
      replay_t sample;
      bit [63:0] word [2];
      bit [31:0] half;
      for (int a = 0; a < 2; a++) begin
        preamble[a].read_request = 1;
        preamble[a].read_address = read_pointer / 2;
        word[a] = preamble[a].data[read_pointer / 2];
      end
      sample.due = now + 2;
      sample.read_cycle = now;
      sample.generation = generation;
      sample.position = read_pointer;
      sample.index = sample_index;
      half = (read_pointer % 2 == 1) ? word[0][63:32] : word[0][31:0];
      sample.sample_i0 = sign_extend(longint'(half[13:0]), 14);
      sample.sample_q0 = sign_extend(longint'(half[27:14]), 14);
      sample.tag0 = int'(half[31:28]);
      half = (read_pointer % 2 == 1) ? word[1][63:32] : word[1][31:0];
      sample.sample_i1 = sign_extend(longint'(half[13:0]), 14);
      sample.sample_q1 = sign_extend(longint'(half[27:14]), 14);
      sample.tag1 = int'(half[31:28]);
      sample.stop = abort_pending || (power_recorded && reads_since_end >= end_distance);
      if (power_recorded && reads_since_end < end_distance)
        reads_since_end++;
      sample.first = rewind_first;
      rewind_first = 0;
      derotate_queue.push_back(sample);
      read_pointer = (read_pointer + 1) % 512;
      sample_index = (sample_index + 1) & 32'h1FFFF;
    endfunction

    // Derotator and long-training correlator (step in force at r+2)
    function void derotate(replay_t sample);
      int phi;
      int vi;
      int vq;
      int line_i [64];
      int line_q [64];
      int total;
      int scaled;
      score_t scored;

      phi = int'(((longint'(step) * longint'(sample.index)) >>> 4) & 64'hFFFF);
      bbrx_dsp::cordic_rotate(phi, sample.sample_i0, sample.sample_q0, vi, vq);
      sample.sample_i0 = vi;
      sample.sample_q0 = vq;
      bbrx_dsp::cordic_rotate(phi, sample.sample_i1, sample.sample_q1, vi, vq);
      sample.sample_i1 = vi;
      sample.sample_q1 = vq;

      // narrow into the correlator lines
      w_i[0][w_head] = int'(sat(rnd(longint'(sample.sample_i0), 6), 8));
      w_q[0][w_head] = int'(sat(rnd(longint'(sample.sample_q0), 6), 8));
      w_i[1][w_head] = int'(sat(rnd(longint'(sample.sample_i1), 6), 8));
      w_q[1][w_head] = int'(sat(rnd(longint'(sample.sample_q1), 6), 8));
      w_head = (w_head + 1) % 64;

      // correlate only while the search can use the score
      total = 0;
      if (state == STATE_SYNC) begin
        for (int a = 0; a < 2; a++) begin
          line_i = w_i[a];
          line_q = w_q[a];
          total = total + bbrx_dsp::lts_magnitude(line_i, line_q, w_head);
        end
      end
      scaled = total >>> 3;
      scored.due = sample.read_cycle + 29;
      scored.generation = sample.generation;
      scored.index = sample.index;
      scored.position = sample.position;
      scored.score = scaled + delayed_magnitude[magnitude_head];
      delayed_magnitude[magnitude_head] = scaled;
      magnitude_head = (magnitude_head + 1) % 64;
      if (state == STATE_SYNC)
        score_queue.push_back(scored);

      sample.due = sample.read_cycle + 20;
      framer_queue.push_back(sample);
    endfunction

    // Timing search (score known at r+29)
    function void search(score_t scored);
      int first_index;
      int last_index;
      if (scored.generation != generation || state != STATE_SYNC)
        return;
      first_index = window_backoff + 136;
      last_index = window_backoff + 295;
      if (scored.index < first_index || scored.index > last_index)
        return;
      if (scored.score > best_score) begin
        best_score = scored.score;
        best_index = scored.index;
        best_position = scored.position;
      end
      if (scored.index == last_index) begin
        evaluation_pending = 1;
        evaluation_due = scored.due + 2;
        evaluation_generation = generation;
      end
    endfunction

    // Channel estimate from the two long-training frames
    function void estimate_channel();
      int t1_re [64];
      int t1_im [64];
      int t2_re [64];
      int t2_im [64];
      int er [64];
      int ei [64];
      for (int a = 0; a < 2; a++) begin
        t1_re = bins_re[0][a];
        t1_im = bins_im[0][a];
        t2_re = bins_re[1][a];
        t2_im = bins_im[1][a];
        bbrx_dsp::estimate(t1_re, t1_im, t2_re, t2_im, er, ei);
        estimate_re[a] = er;
        estimate_im[a] = ei;
      end
    endfunction

    // One framed sample, real or zero
    function void frame_sample(replay_t sample, bit zero);
      int n;
      int frame;
      int slot;
      int fr [64];
      int fi [64];
      int br [64];
      int bi [64];
      output_t item;

      n = framed_count % 64;
      frame = framed_count / 64;
      slot = frame % 4;
      if (n == 0)
        frame_real[slot] = !zero;
      frame_re[0][n] = zero ? 0 : 4 * sample.sample_i0;
      frame_im[0][n] = zero ? 0 : 4 * sample.sample_q0;
      frame_re[1][n] = zero ? 0 : 4 * sample.sample_i1;
      frame_im[1][n] = zero ? 0 : 4 * sample.sample_q1;

      // transform a complete frame
      if (n == 63) begin
        for (int a = 0; a < 2; a++) begin
          if (frame_real[slot]) begin
            fr = frame_re[a];
            fi = frame_im[a];
            bbrx_dsp::fft64(fr, fi, br, bi);
          end else begin
            for (int b = 0; b < 64; b++) begin
              br[b] = 0;
              bi[b] = 0;
            end
          end
          bins_re[slot][a] = br;
          bins_im[slot][a] = bi;
        end
        if (frame == 1)
          estimate_channel();
      end

      // reorder output of frame g leaves with framed sample 64 g + 127 + m
      if (framed_count >= 127) begin
        item.frame = (framed_count - 127) / 64;
        item.bin = (framed_count - 127) % 64;
        if (item.frame >= 2 && frame_real[item.frame % 4] && used_bin(item.bin)) begin
          item.due = sample.read_cycle + 47;
          item.generation = generation;
          output_queue.push_back(item);
        end
      end
      framed_count++;
    endfunction

    // Symbol framer (r+20)
    function void framer(replay_t sample);
      int t;
      int k;
      int phase;
      bit framed;
      if (sample.generation != generation)
        return;
      if (framer_mode == FRAMER_IDLE) begin
        if (!sample.first)
          return;
        framer_mode = FRAMER_RUN;
        rewound_count = 0;
        framed_count = 0;
        clip_count = 0;
      end
      if (framer_mode == FRAMER_DONE)
        return;

      framed = 0;
      if (framer_mode == FRAMER_RUN) begin
        if (rewound_count < 128) begin
          framed = 1;
        end else begin
          t = rewound_count - 128;
          k = 2 + t / 80;
          phase = t % 80;
          if (phase == 16) begin
            if (sample.stop || (cfg_max_symbols() != 0 && k > cfg_max_symbols() + 1)) begin
              note_end(EVENT_LIMIT);
              framer_mode = FRAMER_FLUSH;
              zero_count = 0;
            end else begin
              if (frames_started < 255)
                frames_started++;
              if (cfg_max_symbols() != 0 && k == cfg_max_symbols() + 1)
                note_end(EVENT_LIMIT);
            end
          end
          framed = (framer_mode == FRAMER_RUN) && (phase >= 16);
        end
        rewound_count++;
      end

      if (framer_mode == FRAMER_FLUSH) begin
        frame_sample(sample, 1);
        zero_count++;
        if (zero_count == 128) begin
          framer_mode = FRAMER_DONE;
          flush_pending = 1;
          flush_due = sample.read_cycle + 48;
          flush_generation = generation;
        end
      end else if (framed) begin
        if (clip_count < 255 && sample.tag0 >= 13)
          clip_count++;
        if (clip_count < 255 && sample.tag1 >= 13)
          clip_count++;
        frame_sample(sample, 0);
      end
    endfunction

    // Combined output, loaded into the port registers at r+47
    function void combine(output_t item);
      longint z_re;
      longint z_im;
      longint weight;
      int slot;
      int hr;
      int hi;
      int yr;
      int yi;
      slot = item.frame % 4;
      z_re = 0;
      z_im = 0;
      weight = 0;
      for (int a = 0; a < 2; a++) begin
        hr = estimate_re[a][item.bin];
        hi = estimate_im[a][item.bin];
        yr = bins_re[slot][a][item.bin];
        yi = bins_im[slot][a][item.bin];
        z_re = z_re + longint'(hr) * yr + longint'(hi) * yi;
        z_im = z_im + longint'(hr) * yi - longint'(hi) * yr;
        weight = weight + longint'(hr) * hr + longint'(hi) * hi;
      end
      dm_valid = 1;
      dm_i = int'(sat(rnd(z_re, cfg_out_shift()), 16));
      dm_q = int'(sat(rnd(z_im, cfg_out_shift()), 16));
      dm_weight = int'(usat(rnd(weight, cfg_weight_shift()), 12));
      dm_carrier = (item.bin <= 26) ? item.bin : item.bin - 64;
      dm_last = (item.bin == 63);
    endfunction

    function void tick_memories(bit block, bit bist_mode, bit bist_men, int selected, bit bist_wen, bit bist_ren,
                                int bist_address, bit [63:0] bist_din, bit [63:0] bist_bm);
      preamble[0].tick(block, bist_mode, bist_men && selected == 0, bist_wen, bist_ren, bist_address, bist_din, bist_bm);
      preamble[1].tick(block, bist_mode, bist_men && selected == 1, bist_wen, bist_ren, bist_address, bist_din, bist_bm);
      chest.tick(block, bist_mode, bist_men && selected == 2, bist_wen, bist_ren, bist_address, bist_din, bist_bm);
      fftbuf.tick(block, bist_mode, bist_men && selected == 3, bist_wen, bist_ren, bist_address, bist_din, bist_bm);
    endfunction

    // One clk_core edge; the arguments are this cycle's values
    function void cycle(longint now, bit bist_active, bit abort_command, bit adc_valid_pin, bit [47:0] adc_data_pin);
      bit decide;
      bit cut;
      bit flush_now;
      bit abort_sync;
      bit evaluation_now;
      int threshold_now;
      int winner;
      int sync_metric;
      bit hit0;
      bit hit1;
      longint power_sum;
      replay_t sample;
      score_t scored;
      output_t item;

      // event port
      ports_changed = dm_valid || event_valid || event_stage_valid || output_queue.size() > 0;
      event_valid = event_stage_valid;
      if (event_stage_valid) begin
        event_code = event_stage_code;
        event_metric = event_stage_metric;
      end
      event_stage_valid = 0;

      // combined outputs
      dm_valid = 0;
      while (output_queue.size() > 0 && output_queue[0].due <= now) begin
        item = output_queue.pop_front();
        if (item.generation == generation)
          combine(item);
      end

      // packet end after the flush
      flush_now = flush_pending && flush_due == now && flush_generation == generation;

      // timing search
      while (score_queue.size() > 0 && score_queue[0].due <= now) begin
        scored = score_queue.pop_front();
        search(scored);
      end
      evaluation_now = evaluation_pending && evaluation_due == now
                    && evaluation_generation == generation && state == STATE_SYNC;

      // framer
      while (framer_queue.size() > 0 && framer_queue[0].due <= now) begin
        sample = framer_queue.pop_front();
        framer(sample);
      end

      // derotator
      while (derotate_queue.size() > 0 && derotate_queue[0].due <= now) begin
        sample = derotate_queue.pop_front();
        derotate(sample);
      end

      // replay read
      if (now == strobe_cycle + 7 && state != STATE_IDLE)
        replay_read(now);

      // live strobe and its follow-ups
      if (decimated_pending && decimated_due == now) begin
        decimated_pending = 0;
        live_strobe(now);
      end
      if (now == strobe_cycle + 2 && write_pending) begin
        for (int a = 0; a < 2; a++) begin
          preamble[a].write_request = 1;
          preamble[a].write_address = write_address;
          preamble[a].write_data = packed_word[a];
        end
        write_pending = 0;
      end
      if (now == strobe_cycle + 5)
        candidates();

      // capture decision, estimator and power test (s+6)
      decide = 0;
      winner = 0;
      if (now == strobe_cycle + 6) begin
        threshold_now = (state == STATE_IDLE) ? cfg_det_thr() : threshold;
        hit0 = cand_valid[0] && cand_metric[0] > threshold_now;
        hit1 = cand_valid[1] && cand_metric[1] > threshold_now;
        decide = cfg_enable() && !bist_active && (hit0 || hit1);
        if (cand_valid[0] && (!cand_valid[1] || cand_metric[0] >= cand_metric[1]))
          winner = cand_metric[0];
        else
          winner = cand_metric[1];

        if (estimator_armed && fill_completed) begin
          estimator_armed = 0;
          step_pending = 1;
          step_due = now + 14;
          step_value = bbrx_dsp::cordic_vector(corr_re[0] + corr_re[1], corr_im[0] + corr_im[1]);
        end

        power_sum = power[0] + power[1];
        if (state != STATE_RECEIVE || power_recorded) begin
          low_count = 0;
        end else if (lg(power_sum) < cfg_end_thr()) begin
          low_count++;
          if (low_count >= cfg_end_time()) begin
            power_recorded = 1;
            end_distance = ((strobe_position - read_pointer) & 511) - cfg_end_time() + 1 - 32;
            if (end_distance < 0)
              end_distance = 0;
            reads_since_end = 0;
            note_end(EVENT_POWER);
          end
        end else begin
          low_count = 0;
        end
      end

      // phase step load (edge that ends s+20)
      if (step_pending && step_due == now) begin
        step_pending = 0;
        step = step_value;
      end

      // sample acceptance and front end (cycle a)
      if (adc_valid_q && gap >= 8) begin
        front_end(adc_data_q);
        if (sample_odd) begin
          decimated_pending = 1;
          decimated_due = now + 4;
        end
        sample_odd = !sample_odd;
        gap = 1;
      end else begin
        if (adc_valid_q && overrun_count < 255)
          overrun_count++;
        if (gap < 8)
          gap++;
      end
      adc_valid_q = adc_valid_pin;
      adc_data_q = adc_data_pin;

      // control, one action per cycle: decision, cut, end, abort, evaluation
      cut = bist_active && state != STATE_IDLE;
      abort_sync = abort_command && state == STATE_SYNC;
      if (decide) begin
        generate_event((state == STATE_IDLE) ? EVENT_START : EVENT_RESTART, winner);
        current = winner;
        threshold = (winner + cfg_margin() > 255) ? 255 : winner + cfg_margin();
        for (int a = 0; a < 2; a++) begin
          corr_re[a] = 0;
          corr_im[a] = 0;
          power[a] = 0;
          lag_power[a] = 0;
          cand_valid[a] = 0;
        end
        fill = 0;
        estimator_count = 0;
        read_pointer = (strobe_position - cfg_backoff() + 512) % 512;
        window_backoff = cfg_backoff();
        sample_index = 0;
        generation++;
        rewind_first = 0;
        clear_search();
        clear_end();
        clear_framer();
        frames_started = 0;
        step = 0;
        step_pending = 0;
        estimator_armed = 1;
        state = STATE_SYNC;
      end else if (cut) begin
        generate_event(EVENT_CUT, frames_started);
        return_to_idle();
      end else if (flush_now) begin
        generate_event(end_cause < 0 ? EVENT_LIMIT : end_cause, frames_started);
        return_to_idle();
      end else if (abort_sync) begin
        generate_event(EVENT_ABORT, frames_started);
        return_to_idle();
      end else if (evaluation_now) begin
        evaluation_pending = 0;
        sync_metric = lg(longint'(best_score));
        if (best_score > 0 && longint'(sync_metric) >= usat((longint'(current) >>> 1) + longint'(cfg_lts_offset()), 8)) begin
          generate_event(EVENT_SYNC, sync_metric);
          last_sync_metric = sync_metric;
          state = STATE_RECEIVE;
          read_pointer = (best_position - 130 + 512) % 512;
          sample_index = (best_index - 130) & 32'h1FFFF;
          rewind_first = 1;
          clear_framer();
          chest.forget_contents();
          fftbuf.forget_contents();
        end else begin
          generate_event(EVENT_NOSYNC, 0);
          return_to_idle();
        end
      end else if (abort_command && state == STATE_RECEIVE && !abort_pending) begin
        abort_pending = 1;
        note_end(EVENT_ABORT);
      end
    endfunction
  endclass

  // The whole block at its ports

  class bbrx_model #(parameter int CHANNELS = 2);
    logic [CHANNELS-1:0]    dm_valid;
    logic [CHANNELS*16-1:0] dm_i;
    logic [CHANNELS*16-1:0] dm_q;
    logic [CHANNELS*12-1:0] dm_weight;
    logic [CHANNELS*6-1:0]  dm_carrier;
    logic [CHANNELS-1:0]    dm_last;
    logic [CHANNELS-1:0]    mac_event_valid;
    logic [CHANNELS*3-1:0]  mac_event_code;
    logic [CHANNELS*8-1:0]  mac_event_metric;
    logic [63:0]            bist_dout;
    logic                   bist_dout_known;
    logic [31:0]            ahb_hrdata;
    logic                   ahb_hreadyout;
    logic                   ahb_hresp;
    logic [15:0]            scan_out;

    bbrx_channel_model channel [CHANNELS];

    // core reset synchronizer and clock count
    longint cycles;
    bit     core_reset_stage1;
    bit     core_reset_stage2;
    bit     core_running;
    bit     scan_mode_seen;

    // BIST south and strip registers
    bit        south_en;
    bit        south_men;
    bit        south_wen;
    bit        south_ren;
    bit [3:0]  south_sel;
    bit [7:0]  south_addr;
    bit [63:0] south_din;
    bit [63:0] south_bm;
    bit        strip_en;
    bit        strip_men;
    bit        strip_wen;
    bit        strip_ren;
    bit [3:0]  strip_sel;
    bit [7:0]  strip_addr;
    bit [63:0] strip_din;
    bit [63:0] strip_bm;
    bit        strip_en_last;
    bit [3:0]  sel_delay [4];
    bit [63:0] bist_dout_q;
    bit        bist_known_q;

    // core side of the crossings
    bit        req_stage1;
    bit        req_stage2;
    bit        ack;
    bit        sreq_stage1;
    bit        sreq_stage2;
    bit        sack;
    bit [31:0] status_hold [CHANNELS][4];
    bit        abort_pulse [CHANNELS];

    // fabric reset synchronizer
    bit fabric_reset_stage1;
    bit fabric_reset_stage2;

    // AHB slave
    bit        hreadyout_q;
    bit        hresp_q;
    bit [31:0] hrdata_q;
    bit        error_second;
    bit        wait_read;
    int        wait_address;
    bit        write_phase;
    int        write_phase_address;
    int        write_phase_size;
    bit        write_apply;
    int        write_apply_address;
    int        write_apply_size;
    bit [31:0] write_apply_data;

    // register file
    bit [31:0] cfg [CHANNELS][3];
    bit        abort_flag [CHANNELS];

    // fabric side of the crossings
    bit        queue;
    bit        req;
    bit [31:0] cfg_hold [CHANNELS][3];
    bit        abort_hold [CHANNELS];
    bit        ack_stage1;
    bit        ack_stage2;
    bit        sreq;
    bit        sack_stage1;
    bit        sack_stage2;
    bit [31:0] status_reg [CHANNELS][4];
    bit        core_reset_flag_stage1;
    bit        core_reset_flag_stage2;
    bit        core_reset_flag_previous;

    function new();
      for (int c = 0; c < CHANNELS; c++)
        channel[c] = new();
      cycles = 0;
      scan_mode_seen = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 3; k++)
          cfg_hold[c][k] = '0;
        abort_hold[c] = 0;
        for (int k = 0; k < 4; k++)
          status_hold[c][k] = '0;
      end
      core_reset_stage1 = 0;
      core_reset_stage2 = 0;
      reset_core();
      reset_fabric();
      scan_out = '0;
    endfunction

    // Resets

    function void reset_core();
      core_running = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        channel[c].reset();
        abort_pulse[c] = 0;
      end
      south_en = 0;
      south_men = 0;
      south_wen = 0;
      south_ren = 0;
      south_sel = '0;
      south_addr = '0;
      south_din = '0;
      south_bm = '0;
      strip_en = 0;
      strip_men = 0;
      strip_wen = 0;
      strip_ren = 0;
      strip_sel = '0;
      strip_addr = '0;
      strip_din = '0;
      strip_bm = '0;
      strip_en_last = 0;
      for (int k = 0; k < 4; k++)
        sel_delay[k] = '0;
      bist_dout_q = '0;
      bist_known_q = 1;
      req_stage1 = 0;
      req_stage2 = 0;
      ack = 0;
      sreq_stage1 = 0;
      sreq_stage2 = 0;
      sack = 0;
      update_core_ports(1);
    endfunction

    function void reset_fabric_crossing();
      queue = 1;
      req = 0;
      ack_stage1 = 0;
      ack_stage2 = 0;
      sreq = 0;
      sack_stage1 = 0;
      sack_stage2 = 0;
      core_reset_flag_previous = 0;
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < 4; k++)
          status_reg[c][k] = '0;
    endfunction

    function void reset_fabric();
      fabric_reset_stage1 = 0;
      fabric_reset_stage2 = 0;
      hreadyout_q = 1;
      hresp_q = 0;
      hrdata_q = '0;
      error_second = 0;
      wait_read = 0;
      wait_address = 0;
      write_phase = 0;
      write_phase_address = 0;
      write_phase_size = 0;
      write_apply = 0;
      write_apply_address = 0;
      write_apply_size = 0;
      write_apply_data = '0;
      core_reset_flag_stage1 = 0;
      core_reset_flag_stage2 = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        cfg[c][0] = CFG0_RESET;
        cfg[c][1] = CFG1_RESET;
        cfg[c][2] = CFG2_RESET;
        abort_flag[c] = 0;
      end
      reset_fabric_crossing();
      update_fabric_ports();
    endfunction

    function void core_reset_fall();
      core_reset_stage1 = 0;
      core_reset_stage2 = 0;
      reset_core();
    endfunction

    function void fabric_reset_fall();
      reset_fabric();
    endfunction

    // Introspection

    function int state(int c);
      return channel[c].state;
    endfunction

    function int phase_step(int c);
      return channel[c].step;
    endfunction

    function longint core_cycle();
      return cycles;
    endfunction

    // Output ports

    function void update_core_ports(bit all);
      for (int c = 0; c < CHANNELS; c++) begin
        if (!all && !channel[c].ports_changed)
          continue;
        dm_valid[c] = channel[c].dm_valid;
        dm_i[16 * c +: 16] = 16'(channel[c].dm_i);
        dm_q[16 * c +: 16] = 16'(channel[c].dm_q);
        dm_weight[12 * c +: 12] = 12'(channel[c].dm_weight);
        dm_carrier[6 * c +: 6] = 6'(channel[c].dm_carrier);
        dm_last[c] = channel[c].dm_last;
        mac_event_valid[c] = channel[c].event_valid;
        mac_event_code[3 * c +: 3] = 3'(channel[c].event_code);
        mac_event_metric[8 * c +: 8] = 8'(channel[c].event_metric);
      end
      bist_dout = bist_dout_q;
      bist_dout_known = bist_known_q;
    endfunction

    function void update_fabric_ports();
      ahb_hrdata = hrdata_q;
      ahb_hreadyout = hreadyout_q;
      ahb_hresp = hresp_q;
    endfunction

    function bbrx_memory_model memory(int m);
      case (m % 4)
        0: return channel[m / 4].preamble[0];
        1: return channel[m / 4].preamble[1];
        2: return channel[m / 4].chest;
        default: return channel[m / 4].fftbuf;
      endcase
    endfunction

    // clk_core edge

    function void core_edge(
        input logic rst_core_n, input logic scan_mode,
        input logic [CHANNELS*48-1:0] adc_data, input logic [CHANNELS-1:0] adc_valid,
        input logic bist_en, input logic [3:0] bist_sel, input logic [7:0] bist_addr,
        input logic [63:0] bist_din, input logic [63:0] bist_bm,
        input logic bist_men, input logic bist_wen, input logic bist_ren);
      bit released;
      bit block;
      bit [31:0] snapshot [CHANNELS][4];
      bbrx_memory_model mem;

      scan_mode_seen = scan_mode;
      if (!rst_core_n) begin
        core_reset_stage1 = 0;
        core_reset_stage2 = 0;
        reset_core();
        cycles++;
        return;
      end
      released = scan_mode ? 1'b1 : core_reset_stage2;
      if (!released) begin
        reset_core();
        core_reset_stage2 = core_reset_stage1;
        core_reset_stage1 = 1;
        core_running = scan_mode ? 1'b1 : core_reset_stage2;
        cycles++;
        return;
      end

      // status snapshot of this cycle, only when the status crossing loads it
      if (sreq_stage2 && !sack)
        for (int c = 0; c < CHANNELS; c++)
          for (int k = 0; k < 4; k++)
            snapshot[c][k] = channel[c].status_word(k);

      // BIST read-back register
      if (int'(sel_delay[3]) < 4 * CHANNELS) begin
        mem = memory(int'(sel_delay[3]));
        bist_dout_q = mem.read_data;
        bist_known_q = (mem.read_known == '1);
      end else begin
        bist_dout_q = '0;
        bist_known_q = 1;
      end

      // receive channels
      for (int c = 0; c < CHANNELS; c++)
        channel[c].cycle(cycles, strip_en, abort_pulse[c], adc_valid[c], adc_data[48 * c +: 48]);

      // macros, with no access in the cycle before or after A_BIST_EN changes
      block = (south_en != strip_en) || (strip_en != strip_en_last);
      for (int c = 0; c < CHANNELS; c++)
        channel[c].tick_memories(block, strip_en, strip_men, int'(strip_sel) - 4 * c, strip_wen, strip_ren,
                                 int'(strip_addr), strip_din, strip_bm);

      // BIST registers
      strip_en_last = strip_en;
      strip_en = south_en;
      strip_men = south_men;
      strip_wen = south_wen;
      strip_ren = south_ren;
      strip_sel = south_sel;
      strip_addr = south_addr;
      strip_din = south_din;
      strip_bm = south_bm;
      south_en = bist_en;
      south_men = bist_men;
      south_wen = bist_wen;
      south_ren = bist_ren;
      south_sel = bist_sel;
      south_addr = bist_addr;
      south_din = bist_din;
      south_bm = bist_bm;
      for (int k = 3; k > 0; k--)
        sel_delay[k] = sel_delay[k - 1];
      sel_delay[0] = bist_sel;

      // configuration crossing, core side
      for (int c = 0; c < CHANNELS; c++)
        abort_pulse[c] = 0;
      if (req_stage2 && !ack) begin
        for (int c = 0; c < CHANNELS; c++) begin
          channel[c].cfg0 = cfg_hold[c][0];
          channel[c].cfg1 = cfg_hold[c][1];
          channel[c].cfg2 = cfg_hold[c][2];
          abort_pulse[c] = abort_hold[c];
        end
        ack = 1;
      end else if (!req_stage2 && ack) begin
        ack = 0;
      end

      // status crossing, core side
      if (sreq_stage2 && !sack) begin
        for (int c = 0; c < CHANNELS; c++)
          for (int k = 0; k < 4; k++)
            status_hold[c][k] = snapshot[c][k];
        sack = 1;
      end else if (!sreq_stage2 && sack) begin
        sack = 0;
      end
      req_stage2 = req_stage1;
      req_stage1 = req;
      sreq_stage2 = sreq_stage1;
      sreq_stage1 = sreq;

      core_reset_stage2 = core_reset_stage1;
      core_reset_stage1 = 1;
      core_running = scan_mode ? 1'b1 : core_reset_stage2;
      update_core_ports(0);
      cycles++;
    endfunction

    // Register map

    function bit mapped(int address, output bit channel_register, output int c, output int offset);
      int block_index;
      block_index = (address >> 8) & 15;
      offset = address & 32'hFC;
      channel_register = (block_index != 0);
      c = block_index - 1;
      if (block_index == 0)
        return offset <= 8'h08;
      return c < CHANNELS && offset <= 8'h1C;
    endfunction

    function bit [31:0] lane_mask(int address, int size);
      case (size)
        0: return 32'hFF << (8 * (address & 3));
        1: return 32'hFFFF << (8 * (address & 2));
        default: return 32'hFFFFFFFF;
      endcase
    endfunction

    function bit [31:0] cfg_mask(int k);
      case (k)
        0: return CFG0_MASK;
        1: return CFG1_MASK;
        default: return CFG2_MASK;
      endcase
    endfunction

    // Read value, with the write about to be applied forwarded
    function bit [31:0] read_value(int address);
      bit channel_register;
      int c;
      int offset;
      int k;
      bit apply_channel;
      int apply_c;
      int apply_offset;
      bit [31:0] value;
      if (!mapped(address, channel_register, c, offset))
        return '0;
      if (!channel_register) begin
        case (offset)
          'h00: return 32'h42525831;
          'h04: return 32'(CHANNELS);
          default: return {30'b0, queue || req, core_reset_flag_stage2};
        endcase
      end
      k = offset / 4;
      if (k < 3) begin
        value = cfg[c][k];
        if (write_apply && mapped(write_apply_address, apply_channel, apply_c, apply_offset)
            && apply_channel && apply_c == c && apply_offset == offset)
          value = (value & ~(lane_mask(write_apply_address, write_apply_size) & cfg_mask(k)))
                | (write_apply_data & lane_mask(write_apply_address, write_apply_size) & cfg_mask(k));
        return value;
      end
      if (k == 3)
        return '0;
      return status_reg[c][k - 4];
    endfunction

    // hclk edge

    function void hclk_edge(
        input logic hresetn,
        input logic ahb_hsel, input logic [11:0] ahb_haddr, input logic [1:0] ahb_htrans,
        input logic ahb_hwrite, input logic [2:0] ahb_hsize, input logic [31:0] ahb_hwdata,
        input logic ahb_hready);
      bit crossing_running;
      bit taken;
      bit error;
      bit channel_register;
      int c;
      int offset;
      int k;
      bit next_write_phase;
      int next_address;
      int next_size;
      bit queue_write;
      bit core_reset_fall_seen;
      bit [31:0] lanes;

      if (!hresetn) begin
        reset_fabric();
        return;
      end
      crossing_running = scan_mode_seen ? 1'b1 : fabric_reset_stage2;

      // slave outputs of this edge
      hreadyout_q = 1;
      hresp_q = 0;
      if (error_second) begin
        hresp_q = 1;
        error_second = 0;
      end
      if (wait_read) begin
        hrdata_q = read_value(wait_address);
        wait_read = 0;
      end
      next_write_phase = 0;
      next_address = 0;
      next_size = 0;
      taken = ahb_hsel && ahb_hready && ahb_htrans[1];
      if (taken) begin
        error = 0;
        if (ahb_hsize > 2)
          error = 1;
        else if ((int'(ahb_haddr) & ((1 << ahb_hsize) - 1)) != 0)
          error = 1;
        else if (!mapped(int'(ahb_haddr), channel_register, c, offset))
          error = 1;
        else if (channel_register && core_reset_flag_stage2)
          error = 1;
        if (error) begin
          hreadyout_q = 0;
          hresp_q = 1;
          error_second = 1;
          if (!ahb_hwrite)
            hrdata_q = '0;
        end else if (!ahb_hwrite) begin
          if (write_phase) begin
            hreadyout_q = 0;
            wait_read = 1;
            wait_address = int'(ahb_haddr);
          end else begin
            hrdata_q = read_value(int'(ahb_haddr));
          end
        end else begin
          next_write_phase = 1;
          next_address = int'(ahb_haddr);
          next_size = int'(ahb_hsize);
        end
      end

      // configuration crossing, fabric side (before this edge's register write)
      // the queue is set at the edge after the flag falls
      core_reset_fall_seen = core_reset_flag_previous && !core_reset_flag_stage2;
      if (crossing_running) begin
        if (queue && !req && !ack_stage2) begin
          for (int ch = 0; ch < CHANNELS; ch++) begin
            for (int j = 0; j < 3; j++)
              cfg_hold[ch][j] = cfg[ch][j];
            abort_hold[ch] = abort_flag[ch];
            abort_flag[ch] = 0;
          end
          req = 1;
          queue = 0;
        end else if (req && ack_stage2) begin
          req = 0;
        end

        // status crossing, fabric side
        if (!sreq && !sack_stage2) begin
          sreq = 1;
        end else if (sreq && sack_stage2) begin
          for (int ch = 0; ch < CHANNELS; ch++)
            for (int j = 0; j < 4; j++)
              status_reg[ch][j] = status_hold[ch][j];
          sreq = 0;
        end
        if (core_reset_fall_seen)
          queue = 1;
      end

      // register write, at the end of the cycle after the data phase
      queue_write = 0;
      if (write_apply && mapped(write_apply_address, channel_register, c, offset) && channel_register) begin
        k = offset / 4;
        lanes = lane_mask(write_apply_address, write_apply_size);
        if (k < 3) begin
          cfg[c][k] = (cfg[c][k] & ~(lanes & cfg_mask(k))) | (write_apply_data & lanes & cfg_mask(k));
          queue_write = 1;
        end else if (k == 3) begin
          if (lanes[0] && write_apply_data[0])
            abort_flag[c] = 1;
          queue_write = 1;
        end
      end
      if (queue_write && crossing_running)
        queue = 1;
      write_apply = write_phase;
      if (write_phase) begin
        write_apply_address = write_phase_address;
        write_apply_size = write_phase_size;
        write_apply_data = ahb_hwdata;
      end
      write_phase = next_write_phase;
      write_phase_address = next_address;
      write_phase_size = next_size;

      // synchronizers; the core reset's runs from hresetn itself
      if (crossing_running) begin
        ack_stage2 = ack_stage1;
        ack_stage1 = ack;
        sack_stage2 = sack_stage1;
        sack_stage1 = sack;
        core_reset_flag_previous = core_reset_flag_stage2;
      end else begin
        reset_fabric_crossing();
      end
      core_reset_flag_stage2 = core_reset_flag_stage1;
      core_reset_flag_stage1 = !core_running;
      fabric_reset_stage2 = fabric_reset_stage1;
      fabric_reset_stage1 = 1;
      update_fabric_ports();
    endfunction
  endclass

endpackage
