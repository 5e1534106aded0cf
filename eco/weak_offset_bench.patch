diff --git a/tb/bbrx_tb.sv b/tb/bbrx_tb.sv
--- a/tb/bbrx_tb.sv
+++ b/tb/bbrx_tb.sv
@@ -49,6 +49,18 @@
   localparam int CYCLES_US = 160;
   localparam int SAMPLES_US = 20;
 
+  // Weak packets of the long_offset run and the vectoring CORDIC's share of the carrier-offset error.
+  // The default det_thr of 64 needs mag(C) of at least 288 on one antenna, and a full window gives
+  // about 1.82 (g L)^2, so the weakest level that is captured at every antenna gain g from 0.85 is
+  // 12.6 / 0.85 = 14.8. The last packet's sum S is 13 bits long, which the CORDIC scales up by one bit.
+  localparam int WEAK_PACKETS = 7;
+  localparam int WEAK_SPACING = 85 * SAMPLES_US;
+  localparam real WEAK_LEVEL = 15.0;
+  localparam real SCALE_LEVEL = 40.0;
+  localparam real WEAK_SNR_DB = 30.0;
+  localparam real OFFSET_BOUND_HZ = 3000.0;
+  localparam real CORDIC_BOUND_HZ = 100.0;
+
   // Short trainings of the ends run, and the captures it aborts to take the END count past 512
   localparam int TRAIN_BURSTS = 120;
   localparam int TRAIN_ABORTS = 520;
@@ -296,6 +308,23 @@
       model.fabric_reset_fall();
   end
 
+  // Note the sum S = C0 + C1 and the angle that the model takes for each estimate
+  longint window_re[CHANNELS];
+  longint window_im[CHANNELS];
+  int window_theta[CHANNELS];
+  bit window_pending[CHANNELS];
+
+  always @(negedge clk_core)
+    if (model != null)
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (model.channel[c].step_pending && !window_pending[c]) begin
+          window_re[c] = model.channel[c].corr_re[0] + model.channel[c].corr_re[1];
+          window_im[c] = model.channel[c].corr_im[0] + model.channel[c].corr_im[1];
+          window_theta[c] = model.channel[c].step_value;
+        end
+        window_pending[c] = model.channel[c].step_pending;
+      end
+
   // Report progress
   function automatic void note(string message);
     $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, message);
@@ -956,7 +985,101 @@
       find_capture(c, start[c], 20 * CYCLES_US, index);
       wait_symbols(c, index, packet[c].symbols, 205 * CYCLES_US);
       check_constellation(c, index, packet[c], -2);
+      wait_ended(c, index, 20 * CYCLES_US);
     end
+    check_weak_offsets();
+  endtask
+
+  // Receive weak packets at small offsets of both signs and near the largest
+  // step, and check each estimate read from STATUS3 against the packet's
+  // offset and against the angle of the sum that it was taken from
+  task automatic check_weak_offsets();
+    real offset[WEAK_PACKETS];
+    real level[WEAK_PACKETS];
+    int start[WEAK_PACKETS];
+    real noise[CHANNELS];
+    real weakest;
+    real worst_offset;
+    real worst_cordic;
+    offset = '{3.0e3, -4.0e3, 120.0e3, -150.0e3, 295.0e3, -300.0e3, -20.0e3};
+    weakest = WEAK_LEVEL;
+    if ($value$plusargs("weak_level=%f", weakest))
+      ;
+    level = '{weakest, weakest, weakest, weakest, weakest, weakest, SCALE_LEVEL};
+
+    // Move to a quiet air of its own, because the long packet's noise floor would hide these packets
+    make_air(WEAK_PACKETS * WEAK_SPACING + 10 * SAMPLES_US);
+    for (int k = 0; k < WEAK_PACKETS; k++) begin
+      start[k] = 2 * SAMPLES_US + k * WEAK_SPACING;
+      for (int c = 0; c < CHANNELS; c++)
+        void'(place(c, 0, start[k] + c, level[k], offset[k]));
+    end
+    for (int c = 0; c < CHANNELS; c++)
+      noise[c] = noise_for_snr(weakest, WEAK_SNR_DB);
+    finish_air(noise);
+    watchdog_us = int'($realtime / 1000.0) + WEAK_PACKETS * WEAK_SPACING / SAMPLES_US + 100;
+    @(negedge clk_core);
+    for (int c = 0; c < CHANNELS; c++)
+      adc_index[c] = 0;
+    note($sformatf("%0d weak packets at RMS level %.2f with %.0f dB SNR, then one at %.1f", WEAK_PACKETS - 1, weakest,
+                   WEAK_SNR_DB, SCALE_LEVEL));
+
+    worst_offset = 0.0;
+    worst_cordic = 0.0;
+    for (int k = 0; k < WEAK_PACKETS; k++)
+      for (int c = 0; c < CHANNELS; c++) begin
+        int index;
+        logic [31:0] value;
+        real estimate;
+        real offset_error;
+        real cordic_error;
+        longint largest;
+        find_capture(c, start[k] + c, 20 * CYCLES_US, index);
+        if (captures[c][index].start_code != START)
+          fail($sformatf("channel %0d weak packet %0d began with code %0d", c, k, captures[c][index].start_code));
+        wait_synced(c, index, 45 * CYCLES_US);
+
+        // Read the estimate once the status loop has renewed; the bus check compares the read data with the model
+        fabric_cycles(100);
+        reg_read(base(c) + STATUS3, value);
+        estimate = real'($signed(value[15:0])) * BASE_RATE / 1048576.0;
+        if (int'($signed(value[15:0])) != window_theta[c])
+          fail($sformatf("channel %0d weak packet %0d: STATUS3 step %0d is not the estimate %0d of this packet", c, k,
+                         $signed(value[15:0]), window_theta[c]));
+
+        // Measure the CORDIC's share against the exact angle of S, in Hz over the 16-sample lag
+        cordic_error = real'($signed(value[15:0])) -
+                       $atan2(real'(window_im[c]), real'(window_re[c])) * 65536.0 / (2.0 * PI);
+        if (cordic_error >= 32768.0)
+          cordic_error -= 65536.0;
+        if (cordic_error < -32768.0)
+          cordic_error += 65536.0;
+        cordic_error = cordic_error * BASE_RATE / 16.0 / 65536.0;
+        offset_error = estimate - offset[k];
+        largest = (window_re[c] < 0) ? -window_re[c] : window_re[c];
+        if (window_im[c] > largest || -window_im[c] > largest)
+          largest = (window_im[c] < 0) ? -window_im[c] : window_im[c];
+        note($sformatf("channel %0d weak packet %0d: level %.1f, metric %0d, max(|Sr|, |Si|) %0d, estimate %.3f kHz for %.1f kHz, error %.3f kHz, CORDIC %.3f kHz",
+                       c, k, level[k], captures[c][index].start_metric, largest, estimate / 1.0e3, offset[k] / 1.0e3,
+                       offset_error / 1.0e3, cordic_error / 1.0e3));
+        if (offset_error < 0.0)
+          offset_error = -offset_error;
+        if (cordic_error < 0.0)
+          cordic_error = -cordic_error;
+        if (offset_error > worst_offset)
+          worst_offset = offset_error;
+        if (cordic_error > worst_cordic)
+          worst_cordic = cordic_error;
+        if (offset_error > OFFSET_BOUND_HZ)
+          fail($sformatf("channel %0d weak packet %0d: estimate %.0f Hz is more than %.0f Hz from %.0f Hz", c, k,
+                         estimate, OFFSET_BOUND_HZ, offset[k]));
+        if (cordic_error > CORDIC_BOUND_HZ)
+          fail($sformatf("channel %0d weak packet %0d: the CORDIC's angle is %.0f Hz from that of S, more than %.0f Hz",
+                         c, k, cordic_error, CORDIC_BOUND_HZ));
+        wait_ended(c, index, 60 * CYCLES_US);
+      end
+    note($sformatf("weak packets: worst offset error %.3f kHz (bound %.1f), worst CORDIC share %.3f kHz (bound %.1f)",
+                   worst_offset / 1.0e3, OFFSET_BOUND_HZ / 1.0e3, worst_cordic / 1.0e3, CORDIC_BOUND_HZ / 1.0e3));
   endtask
 
   // A stronger packet arriving during another, from the case file
