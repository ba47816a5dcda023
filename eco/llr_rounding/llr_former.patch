diff --git a/rtl/llr_former.sv b/rtl/llr_former.sv
--- a/rtl/llr_former.sv
+++ b/rtl/llr_former.sv
@@ -19,10 +19,18 @@ module llr_former
   function automatic llr_t scale_value(input soft_t value, input logic [SCALE_WIDTH-1:0] gain);
     logic signed [SCALE_WIDTH:0] gain_signed;
     logic signed [SOFT_WIDTH+SCALE_WIDTH:0] product;
+    logic signed [4:0] bias;
+    logic signed [SOFT_WIDTH+SCALE_WIDTH:0] rounded;
     logic signed [SOFT_WIDTH+SCALE_WIDTH-4:0] shifted;
     gain_signed = {1'b0, gain};
     product = value * gain_signed;
-    shifted = (SOFT_WIDTH+SCALE_WIDTH-3)'(product >>> 4);
+
+    // Half away from zero, so that a value and its negation scale to
+    // opposite LLRs. The bias is 8 less the sign bit of the value, with no
+    // compare on the product.
+    bias = 5'sd8 - $signed({4'b0, value[SOFT_WIDTH-1]});
+    rounded = product + bias;
+    shifted = (SOFT_WIDTH+SCALE_WIDTH-3)'(rounded >>> 4);
     if (shifted > 31) begin
       return 6'sd31;
     end
