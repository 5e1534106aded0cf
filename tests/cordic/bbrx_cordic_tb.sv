// Vectoring CORDIC angle error by octave

`timescale 1ns/1ps

module bbrx_cordic_tb;
  import bbrx_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // One theta LSB is 2pi/2^16 over the 16-sample lag at 10 MS/s
  localparam real LSB_HZ = 10.0e6 / 16.0 / 65536.0;
  localparam real LSB_DEGREES = 360.0 / 65536.0;
  localparam real BOUND_HZ = 100.0;

  // S = C0 + C1 of two 26-bit sums, held in 27 bits
  localparam longint S_MAX = (longint'(1) <<< 26) - 1;
  localparam longint S_MIN = -(longint'(1) <<< 26);

  localparam int OCTAVES = 26;
  localparam int DRAWS = 20000;
  localparam longint unsigned SEED = 64'd20260131;

  longint unsigned state;
  string model_file;
  int failures;
  int vectors;

  // Draw from a counter-based generator, so that every simulator gives the same vectors
  function automatic longint unsigned next();
    longint unsigned z;
    state = state + 64'h9E3779B97F4A7C15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic real uniform();
    return real'(next() >> 11) / 9007199254740992.0;
  endfunction

  function automatic longint magnitude(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic real absolute(real x);
    return (x < 0.0) ? -x : x;
  endfunction

  function automatic longint largest_part(longint sr, longint si);
    return (magnitude(sr) > magnitude(si)) ? magnitude(sr) : magnitude(si);
  endfunction

  // Angle error of theta against atan2 of the same integer vector, in LSB, wrapped to half a turn
  function automatic real angle_error(longint sr, longint si, int theta);
    real reference;
    real error;
    reference = $atan2(real'(si), real'(sr)) * 65536.0 / (2.0 * PI);
    error = real'(theta) - reference;
    while (error >= 32768.0)
      error -= 65536.0;
    while (error < -32768.0)
      error += 65536.0;
    return error;
  endfunction

  function automatic void report(string label, real worst, longint sr, longint si, int theta);
    string verdict;
    verdict = (worst * LSB_HZ > BOUND_HZ) ? "FAIL" : "pass";
    while (label.len() < 24)
      label = {label, " "};
    $display("cordic: %s %8.2f LSB %8.4f deg %8.3f kHz  %s  worst at S = (%0d, %0d) theta %0d",
             label, worst, worst * LSB_DEGREES, worst * LSB_HZ / 1000.0, verdict, sr, si, theta);
    if (worst * LSB_HZ > BOUND_HZ) begin
      failures++;
      $error("cordic: %s worst error %.3f kHz is over %.1f kHz", label, worst * LSB_HZ / 1000.0, BOUND_HZ / 1000.0);
    end
  endfunction

  // Run one octave of max(|Sr|, |Si|), from 2^k up to 2^(k+1) or the 27-bit limit
  task automatic run_octave(int k);
    real worst;
    longint worst_sr;
    longint worst_si;
    int worst_theta;
    longint low;
    longint high;
    low = longint'(1) <<< k;
    high = (longint'(1) <<< (k + 1)) - 1;
    if (k == OCTAVES - 1)
      high = -S_MIN;
    worst = -1.0;
    for (int n = 0; n < DRAWS; n++) begin
      longint sr;
      longint si;
      int theta;
      real error;

      // Draw an angle and a size on the square of that size, then round to integers in range
      do begin
        real angle;
        real size;
        real side;
        angle = 2.0 * PI * uniform();
        size = real'(low) + uniform() * real'(high + 1 - low);
        side = absolute($cos(angle));
        if (absolute($sin(angle)) > side)
          side = absolute($sin(angle));
        sr = longint'($floor(size * $cos(angle) / side + 0.5));
        si = longint'($floor(size * $sin(angle) / side + 0.5));
      end while (sr > S_MAX || sr < S_MIN || si > S_MAX || si < S_MIN ||
                 largest_part(sr, si) < low || largest_part(sr, si) > high);

      theta = bbrx_dsp::cordic_vector(sr, si);
      vectors++;
      error = angle_error(sr, si, theta);
      if (error < 0.0)
        error = -error;
      if (error > worst) begin
        worst = error;
        worst_sr = sr;
        worst_si = si;
        worst_theta = theta;
      end
    end
    report($sformatf("2^%0d <= |S| <= %0d", k, high), worst, worst_sr, worst_si, worst_theta);
  endtask

  // Run the ends of the 27-bit range, which random draws seldom reach
  task automatic run_corners();
    longint corner_sr[8];
    longint corner_si[8];
    real worst;
    longint worst_sr;
    longint worst_si;
    int worst_theta;
    corner_sr = '{S_MIN, S_MIN, 0, S_MAX, S_MAX, S_MIN, 1, -1};
    corner_si = '{0, S_MIN, S_MIN, S_MAX, S_MIN, S_MAX, S_MIN, S_MAX};
    worst = -1.0;
    for (int n = 0; n < 8; n++) begin
      int theta;
      real error;
      theta = bbrx_dsp::cordic_vector(corner_sr[n], corner_si[n]);
      vectors++;
      error = angle_error(corner_sr[n], corner_si[n], theta);
      if (error < 0.0)
        error = -error;
      if (error > worst) begin
        worst = error;
        worst_sr = corner_sr[n];
        worst_si = corner_si[n];
        worst_theta = theta;
      end
    end
    report("ends of the range", worst, worst_sr, worst_si, worst_theta);
  endtask

  initial begin
    failures = 0;
    vectors = 0;
    state = SEED ^ 64'h5851F42D4C957F2D;
    model_file = "(not given)";
    if ($value$plusargs("model=%s", model_file))
      ;
    $display("cordic: model %s", model_file);
    $display("cordic: |S| is max(|Sr|, |Si|); %0d random angles an octave, seed %0d; bound %.1f kHz (1 LSB = %.2f Hz)",
             DRAWS, SEED, BOUND_HZ / 1000.0, LSB_HZ);

    // Check that S = 0 gives 0
    if (bbrx_dsp::cordic_vector(0, 0) != 0) begin
      failures++;
      $error("cordic: S = 0 gives theta %0d", bbrx_dsp::cordic_vector(0, 0));
    end else
      $display("cordic: S = 0 gives theta 0");

    for (int k = 0; k < OCTAVES; k++)
      run_octave(k);
    run_corners();

    if (failures > 0) begin
      $display("cordic: FAIL, %0d of %0d rows over %.1f kHz, %0d vectors", failures, OCTAVES + 1, BOUND_HZ / 1000.0,
               vectors);
      $fatal(1, "cordic: angle error over the bound");
    end
    $display("cordic: PASS, every row within %.1f kHz, %0d vectors", BOUND_HZ / 1000.0, vectors);
    $finish;
  end

endmodule
