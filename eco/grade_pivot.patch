--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -260,8 +260,8 @@
 # Solve
 
 def pivot_ok(s):
-    # The reciprocal square root holds only from 2^-125 to just under 2^126
-    return fp32.sign_of(s) == 0 and 2 <= fp32.exponent_of(s) <= 252
+    # The reciprocal square root holds only from 2^-125 to just under 2^125
+    return fp32.sign_of(s) == 0 and 2 <= fp32.exponent_of(s) <= 251
 
 
 def clamp(bits):
--- a/rtl/dpd_solve.sv
+++ b/rtl/dpd_solve.sv
@@ -834,7 +834,7 @@
 
     logic pivot_bad;
 
-    assign pivot_bad = pivot[31] || pivot[30:23] < 8'd2 || pivot[30:23] > 8'd252;
+    assign pivot_bad = pivot[31] || pivot[30:23] < 8'd2 || pivot[30:23] > 8'd251;
 
     always_ff @(posedge solve_clk) begin
         if (!rst_n || abort_now) begin
