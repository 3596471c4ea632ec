--- a/rtl/exp2_unit.sv
+++ b/rtl/exp2_unit.sv
@@ -66,29 +66,35 @@
 
   always_ff @(posedge stage_clk[2]) scaled <= row_sum + row_carry;
 
-  // E3 integer part and fraction. The weight is already zero from i = 12
-  // on, so a flag for i >= 16 and a four-bit shift give p = 0 for i >= 17.
-  logic [SCALED_BITS+7:0] fixed;
+  // E3 integer part, fraction and the first dropped bit for rounding. The
+  // weight is already zero from i = 12 on, so a flag for i >= 16 and a
+  // four-bit shift give p = 0 for i >= 17.
+  logic [SCALED_BITS+8:0] fixed;
   logic [7:0]             fraction;
+  logic                   round;
   logic [3:0]             integer_part;
   logic                   vanishes;
 
-  assign fixed = {scaled, 8'b0} >> exp_shift;
+  assign fixed = {scaled, 9'b0} >> exp_shift;
 
   always_ff @(posedge stage_clk[3]) begin
-    fraction     <= fixed[7:0];
-    integer_part <= fixed[11:8];
-    vanishes     <= |fixed[SCALED_BITS+7:12];
+    fraction     <= fixed[8:1];
+    integer_part <= fixed[12:9];
+    vanishes     <= |fixed[SCALED_BITS+8:13];
   end
 
+  // The rounding bit is taken every cycle on the free-running clock. E4
+  // loads exactly one cycle after E3, so it reads the bit that E3 made.
+  always_ff @(posedge clk) round <= fixed[0];
+
   // E4 mantissa in units of 128, since its low seven bits are always zero.
-  // 512 - f is formed as {1, ~f} + 1.
+  // 512 - (f + r) is formed as {1, ~f} + !r.
   logic [9:0] mantissa;
   logic [3:0] shift;
   logic       zero;
 
   always_ff @(posedge stage_clk[4]) begin
-    mantissa <= {2'b01, ~fraction} + 10'd1;
+    mantissa <= {2'b01, ~fraction} + {9'b0, !round};
     shift    <= integer_part;
     zero     <= vanishes;
   end
