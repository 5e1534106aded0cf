diff --git a/model/bbrx_model_pkg.sv b/model/bbrx_model_pkg.sv
--- a/model/bbrx_model_pkg.sv
+++ b/model/bbrx_model_pkg.sv
@@ -131,10 +131,13 @@ package bbrx_model_pkg;
       if (sr == 0 && si == 0)
         return 0;
       shift = bit_length((magnitude_abs(sr) > magnitude_abs(si)) ? magnitude_abs(sr) : magnitude_abs(si)) - 14;
-      if (shift < 0)
-        shift = 0;
-      x = sr >>> shift;
-      y = si >>> shift;
+      if (shift < 0) begin
+        x = sr <<< -shift;
+        y = si <<< -shift;
+      end else begin
+        x = sr >>> shift;
+        y = si >>> shift;
+      end
       z = 0;
       if (x < 0) begin
         x = -x;
diff --git a/rtl/bbrx_cfo_estimator.sv b/rtl/bbrx_cfo_estimator.sv
--- a/rtl/bbrx_cfo_estimator.sv
+++ b/rtl/bbrx_cfo_estimator.sv
@@ -140,7 +140,7 @@ module bbrx_cfo_estimator (
     end
   end
 
-  // Set the pre-shift from the bit length of the larger part
+  // Set the shift from the bit length of the larger part, up to or down to 14 bits
   logic [26:0] abs_re;
   logic [26:0] abs_im;
   logic [26:0] either;
@@ -174,20 +174,24 @@ module bbrx_cfo_estimator (
       shift_q <= 4'd0;
       zero_q <= 1'b0;
     end else begin
-      shift_q <= (length > 5'd14) ? 4'(length - 5'd14) : 4'd0;
+      shift_q <= (length > 5'd14) ? 4'(length - 5'd14) : 4'(5'd14 - length);
       zero_q <= either == 27'd0;
     end
   end
 
-  // Pre-shift and move into the right half-plane
+  // Scale and move into the right half-plane
+  logic               scale_up;
   logic signed [17:0] scaled_re;
   logic signed [17:0] scaled_im;
   logic signed [17:0] start_x;
   logic signed [17:0] start_y;
   logic [15:0]        start_z;
 
-  assign scaled_re = 18'($signed(sum_re_q) >>> shift_q);
-  assign scaled_im = 18'($signed(sum_im_q) >>> shift_q);
+  // Take the direction from the held sum, so that the shift needs no extra register. Both parts fit in 14 signed
+  // bits wherever the bit length is below 14, and where they fit with a length of 14 the shift is 0 either way.
+  assign scale_up = (sum_re_q[26:13] == {14{sum_re_q[26]}}) && (sum_im_q[26:13] == {14{sum_im_q[26]}});
+  assign scaled_re = scale_up ? 18'(sum_re_q << shift_q) : 18'($signed(sum_re_q) >>> shift_q);
+  assign scaled_im = scale_up ? 18'(sum_im_q << shift_q) : 18'($signed(sum_im_q) >>> shift_q);
 
   always_comb begin
     if (scaled_re[17]) begin
