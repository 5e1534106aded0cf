// Packet, air and analysis classes for the testbench

package bbrx_signal_pkg;

  localparam real PI = 3.14159265358979323846;
  localparam real ADC_RATE = 20.0e6;
  localparam real BASE_RATE = 10.0e6;

  // Map a carrier index (-32 to 31) to its FFT bin
  function automatic int carrier_bin(int carrier);
    return carrier & 63;
  endfunction

  function automatic int bin_carrier(int bin);
    return (bin < 32) ? bin : bin - 64;
  endfunction

  function automatic bit is_pilot(int carrier);
    return carrier == -21 || carrier == -7 || carrier == 7 || carrier == 21;
  endfunction

  function automatic bit is_used(int carrier);
    return carrier != 0 && carrier >= -26 && carrier <= 26;
  endfunction

  // Counter-based generator, so that every simulator and every reseed of
  // $urandom gives the same stimulus
  class bbrx_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h5851F42D4C957F2D;
    endfunction

    function longint unsigned next();
      longint unsigned z;
      state = state + 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function real uniform();
      longint unsigned bits;
      bits = next() >> 11;
      return real'(bits) / 9007199254740992.0;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit coin();
      return next() >> 63;
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = uniform();
      if (u1 < 1.0e-300)
        u1 = 1.0e-300;
      u2 = uniform();
      return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
    endfunction
  endclass

  // 802.11p packet at 10 MS/s, interpolated to the ADC rate
  class bbrx_packet;
    int data_symbols;
    int symbols;
    int base_length;
    real sym_re[];
    real sym_im[];
    real base_re[];
    real base_im[];
    real wave_re[];
    real wave_im[];
    int sts_length;
    int lts_end;

    static int polarity[127];
    static real cos64[64];
    static real sin64[64];
    static real interp[];
    static bit tables_ready = 1'b0;
    static real stf_re[64];
    static real stf_im[64];
    static real ltf[64];

    static function void make_tables();
      int state;
      int fb;
      int stf_plus[12];
      int stf_sign[12];
      int ltf_values[53];
      int taps;
      real sum;
      if (tables_ready)
        return;

      // Compute the pilot polarity from the scrambler with all ones
      state = 7'h7f;
      for (int n = 0; n < 127; n++) begin
        fb = ((state >> 6) ^ (state >> 3)) & 1;
        state = ((state << 1) | fb) & 7'h7f;
        polarity[n] = 1 - 2 * fb;
      end

      for (int k = 0; k < 64; k++) begin
        cos64[k] = $cos(2.0 * PI * k / 64.0);
        sin64[k] = $sin(2.0 * PI * k / 64.0);
      end

      // Load the short training sequence
      stf_plus = '{-24, -20, -16, -12, -8, -4, 4, 8, 12, 16, 20, 24};
      stf_sign = '{1, -1, 1, -1, -1, 1, -1, -1, 1, 1, 1, 1};
      for (int m = 0; m < 64; m++) begin
        stf_re[m] = 0.0;
        stf_im[m] = 0.0;
      end
      for (int n = 0; n < 12; n++) begin
        stf_re[carrier_bin(stf_plus[n])] = stf_sign[n] * $sqrt(13.0 / 6.0);
        stf_im[carrier_bin(stf_plus[n])] = stf_sign[n] * $sqrt(13.0 / 6.0);
      end

      // Load the long training sequence
      ltf_values = '{1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 0,
                     1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1};
      for (int m = 0; m < 64; m++)
        ltf[m] = 0.0;
      for (int n = 0; n < 53; n++)
        ltf[carrier_bin(n - 26)] = ltf_values[n];

      // Design the odd phase of a Blackman-windowed sinc interpolator
      taps = 24;
      interp = new[taps];
      sum = 0.0;
      for (int k = 0; k < taps; k++) begin
        real x;
        real position;
        x = k + 0.5;
        position = x / taps;
        interp[k] = $sin(PI * x) / (PI * x) *
                    (0.42 + 0.5 * $cos(PI * position) + 0.08 * $cos(2.0 * PI * position));
        sum += 2.0 * interp[k];
      end
      for (int k = 0; k < taps; k++)
        interp[k] = interp[k] / sum;
      tables_ready = 1;
    endfunction

    // Check the long training signs against the correlator's coefficient words
    static function bit lts_signs_match(logic [63:0] real_word, logic [63:0] imag_word);
      logic [63:0] r;
      logic [63:0] i;
      make_tables();
      for (int n = 0; n < 64; n++) begin
        real xr;
        real xi;
        xr = 0.0;
        xi = 0.0;
        for (int m = 0; m < 64; m++) begin
          xr += ltf[m] * cos64[(m * n) % 64];
          xi += ltf[m] * sin64[(m * n) % 64];
        end
        r[n] = xr < -1.0e-9;
        i[n] = xi < -1.0e-9;
      end
      return r == real_word && i == imag_word;
    endfunction

    function new(int data_symbols, bbrx_random rng);
      int position;
      make_tables();
      this.data_symbols = data_symbols;
      symbols = data_symbols + 1;
      sym_re = new[symbols * 64];
      sym_im = new[symbols * 64];

      // Draw BPSK for SIGNAL and QPSK for the data, with the standard's pilots
      for (int s = 0; s < symbols; s++) begin
        for (int m = 0; m < 64; m++) begin
          int carrier;
          carrier = bin_carrier(m);
          sym_re[s * 64 + m] = 0.0;
          sym_im[s * 64 + m] = 0.0;
          if (is_pilot(carrier)) begin
            sym_re[s * 64 + m] = (carrier == 21 ? -1.0 : 1.0) * polarity[s % 127];
          end else if (is_used(carrier)) begin
            if (s == 0) begin
              sym_re[s * 64 + m] = rng.coin() ? 1.0 : -1.0;
            end else begin
              sym_re[s * 64 + m] = (rng.coin() ? 1.0 : -1.0) / $sqrt(2.0);
              sym_im[s * 64 + m] = (rng.coin() ? 1.0 : -1.0) / $sqrt(2.0);
            end
          end
        end
      end

      // Build the 10 MS/s waveform
      sts_length = 160;
      lts_end = 320;
      base_length = 320 + 80 * symbols;
      base_re = new[base_length];
      base_im = new[base_length];
      position = 0;
      for (int n = 0; n < 160; n++) begin
        synthesize(stf_re, stf_im, n % 64, base_re[position], base_im[position]);
        position++;
      end
      begin
        real zero[64];
        for (int m = 0; m < 64; m++)
          zero[m] = 0.0;
        for (int n = 0; n < 160; n++) begin
          synthesize(ltf, zero, (n + 32) % 64, base_re[position], base_im[position]);
          position++;
        end
      end
      for (int s = 0; s < symbols; s++) begin
        real fr[64];
        real fi[64];
        for (int m = 0; m < 64; m++) begin
          fr[m] = sym_re[s * 64 + m];
          fi[m] = sym_im[s * 64 + m];
        end
        for (int n = 0; n < 80; n++) begin
          synthesize(fr, fi, (n + 48) % 64, base_re[position], base_im[position]);
          position++;
        end
      end
      interpolate();
    endfunction

    // Evaluate one time sample of a 64-point inverse transform at unit RMS
    static function void synthesize(const ref real fr[64], const ref real fi[64], input int n,
                                    output real xr, output real xi);
      real scale;
      scale = 1.0 / $sqrt(52.0);
      xr = 0.0;
      xi = 0.0;
      for (int m = 0; m < 64; m++) begin
        if (fr[m] != 0.0 || fi[m] != 0.0) begin
          int k;
          k = (m * n) % 64;
          xr += fr[m] * cos64[k] - fi[m] * sin64[k];
          xi += fr[m] * sin64[k] + fi[m] * cos64[k];
        end
      end
      xr = xr * scale;
      xi = xi * scale;
    endfunction

    // Interpolate by two, keeping the original samples on the even phase
    function void interpolate();
      int taps;
      taps = interp.size();
      wave_re = new[2 * base_length + 2 * taps];
      wave_im = new[2 * base_length + 2 * taps];
      for (int n = 0; n < base_length + taps; n++) begin
        real odd_re;
        real odd_im;
        odd_re = 0.0;
        odd_im = 0.0;
        for (int k = 0; k < taps; k++) begin
          int earlier;
          int later;
          earlier = n - k;
          later = n + 1 + k;
          if (earlier >= 0 && earlier < base_length) begin
            odd_re += interp[k] * base_re[earlier];
            odd_im += interp[k] * base_im[earlier];
          end
          if (later >= 0 && later < base_length) begin
            odd_re += interp[k] * base_re[later];
            odd_im += interp[k] * base_im[later];
          end
        end
        wave_re[2 * n] = (n < base_length) ? base_re[n] : 0.0;
        wave_im[2 * n] = (n < base_length) ? base_im[n] : 0.0;
        wave_re[2 * n + 1] = odd_re;
        wave_im[2 * n + 1] = odd_im;
      end
    endfunction

    // Frequency-domain value sent on a carrier of frame 2 onwards
    function void sent(int symbol, int carrier, output real xr, output real xi);
      xr = sym_re[symbol * 64 + carrier_bin(carrier)];
      xi = sym_im[symbol * 64 + carrier_bin(carrier)];
    endfunction
  endclass

  // Signal at both antennas of one channel, at the ADC rate
  class bbrx_air;
    int length;
    real re[2][];
    real im[2][];
    int quantized[2][];
    int dc[2];

    function new(int length);
      this.length = length;
      for (int a = 0; a < 2; a++) begin
        re[a] = new[length];
        im[a] = new[length];
        quantized[a] = new[2 * length];
        for (int n = 0; n < length; n++) begin
          re[a][n] = 0.0;
          im[a][n] = 0.0;
        end
        dc[a] = 0;
      end
    endfunction

    // Add a packet at an ADC sample with an RMS level, offset and antenna gains
    function void add_packet(bbrx_packet packet, int start, real level, real offset_hz,
                             real gain_re[2], real gain_im[2], real phase, int limit = -1);
      for (int n = 0; n < packet.wave_re.size(); n++) begin
        real angle;
        real cr;
        real ci;
        real vr;
        real vi;
        if (start + n >= length || (limit >= 0 && n >= limit))
          break;
        if (start + n < 0)
          continue;
        angle = phase + 2.0 * PI * offset_hz * n / ADC_RATE;
        cr = $cos(angle);
        ci = $sin(angle);
        vr = level * (packet.wave_re[n] * cr - packet.wave_im[n] * ci);
        vi = level * (packet.wave_re[n] * ci + packet.wave_im[n] * cr);
        for (int a = 0; a < 2; a++) begin
          re[a][start + n] += gain_re[a] * vr - gain_im[a] * vi;
          im[a][start + n] += gain_re[a] * vi + gain_im[a] * vr;
        end
      end
    endfunction

    // Add a complex tone
    function void add_tone(int start, int samples, real level, real freq_hz, real phase);
      for (int n = 0; n < samples && start + n < length; n++) begin
        real angle;
        angle = phase + 2.0 * PI * freq_hz * n / ADC_RATE;
        for (int a = 0; a < 2; a++) begin
          re[a][start + n] += level * $cos(angle + a * 1.1);
          im[a][start + n] += level * $sin(angle + a * 1.1);
        end
      end
    endfunction

    // Add white complex noise of an RMS level per antenna
    function void add_noise(real rms, bbrx_random rng);
      real sigma;
      sigma = rms / $sqrt(2.0);
      for (int a = 0; a < 2; a++)
        for (int n = 0; n < length; n++) begin
          re[a][n] += sigma * rng.gauss();
          im[a][n] += sigma * rng.gauss();
        end
    endfunction

    // Round to 12-bit two's complement with clipping
    function void quantize();
      for (int a = 0; a < 2; a++)
        for (int n = 0; n < length; n++) begin
          quantized[a][2 * n] = clip12(re[a][n] + dc[a]);
          quantized[a][2 * n + 1] = clip12(im[a][n] - dc[a]);
        end
    endfunction

    static function int clip12(real x);
      real y;
      y = $floor(x + 0.5);
      if (y > 2047.0)
        y = 2047.0;
      if (y < -2048.0)
        y = -2048.0;
      return int'(y);
    endfunction

    // ADC word of both antennas for one sample
    function logic [47:0] word(int n);
      logic [47:0] w;
      if (n < 0 || n >= length)
        return '0;
      for (int a = 0; a < 2; a++) begin
        w[24 * a +: 12] = 12'(quantized[a][2 * n]);
        w[24 * a + 12 +: 12] = 12'(quantized[a][2 * n + 1]);
      end
      return w;
    endfunction
  endclass

  // Noise RMS at the ADC for a per-carrier SNR, given the packet's RMS level.
  // The signal fills 52 of 64 bins and the decimator keeps half of the noise.
  function automatic real noise_for_snr(real level, real snr_db);
    return level * $sqrt(2.0 * 64.0 / 52.0 / (10.0 ** (snr_db / 10.0)));
  endfunction

  // One symbol as it leaves the combiner
  class bbrx_symbol;
    int channel;
    longint first_cycle;
    int count;
    int carrier[52];
    int zr[52];
    int zi[52];
    int weight[52];
  endclass

  // One capture as the events and outputs show it
  class bbrx_capture;
    int channel;
    longint start_cycle;
    int start_code;
    int start_metric;
    int backoff;
    bit restarted;
    bit synced;
    longint sync_cycle;
    int sync_metric;
    bit ended;
    longint end_cycle;
    int end_code;
    int end_metric;
    bbrx_symbol symbols[$];
  endclass

  // RMS constellation error of a data symbol later removing the common
  // phase that its pilots show
  function automatic real symbol_error_db(bbrx_symbol out, bbrx_packet packet, int symbol, int scale_shift);
    real scale;
    real pr;
    real pi_;
    real norm;
    real cr;
    real ci;
    real error;
    real power;
    scale = 2.0 ** scale_shift;
    pr = 0.0;
    pi_ = 0.0;
    for (int k = 0; k < 52; k++) begin
      real er;
      real ei;
      real xr;
      real xi;
      if (!is_pilot(out.carrier[k]))
        continue;
      er = out.zr[k] * scale / (out.weight[k] == 0 ? 0.5 : out.weight[k]);
      ei = out.zi[k] * scale / (out.weight[k] == 0 ? 0.5 : out.weight[k]);
      packet.sent(symbol, out.carrier[k], xr, xi);
      pr += er * xr + ei * xi;
      pi_ += ei * xr - er * xi;
    end
    norm = $sqrt(pr * pr + pi_ * pi_);
    if (norm == 0.0)
      return 99.0;
    cr = pr / norm;
    ci = -pi_ / norm;
    error = 0.0;
    power = 0.0;
    for (int k = 0; k < 52; k++) begin
      real er;
      real ei;
      real rr;
      real ri;
      real xr;
      real xi;
      if (is_pilot(out.carrier[k]))
        continue;
      er = out.zr[k] * scale / (out.weight[k] == 0 ? 0.5 : out.weight[k]);
      ei = out.zi[k] * scale / (out.weight[k] == 0 ? 0.5 : out.weight[k]);
      rr = er * cr - ei * ci;
      ri = er * ci + ei * cr;
      packet.sent(symbol, out.carrier[k], xr, xi);
      error += (rr - xr) * (rr - xr) + (ri - xi) * (ri - xi);
      power += xr * xr + xi * xi;
    end
    return 10.0 * $log10(error / power + 1.0e-12);
  endfunction

endpackage
