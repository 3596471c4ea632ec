--- a/rtl/exp2_unit.sv
+++ b/rtl/exp2_unit.sv
@@ -66,29 +66,32 @@
 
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
+    round        <= fixed[0];
+    integer_part <= fixed[12:9];
+    vanishes     <= |fixed[SCALED_BITS+8:13];
   end
 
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
--- a/rtl/importance_unit.sv
+++ b/rtl/importance_unit.sv
@@ -144,16 +144,19 @@
     else if (write_importance) table_wd = {importance_added, rmw_word[17:0]};
     else                       table_wd = '0;
 
-  // bins of the two tokens in the sweep, from importance >> 6
+  // Bins of the two tokens in the sweep, from importance >> 6. Slots 0 to 3
+  // (slice 0, entries 0 and 1) are never counted or evicted.
   logic [3:0] bin_even;
   logic [3:0] bin_odd;
+  logic       spared;
   logic       live_even;
   logic       live_odd;
 
   assign bin_even  = pending ? coarse_even >> 1 : coarse_even;
   assign bin_odd   = pending ? coarse_odd >> 1 : coarse_odd;
-  assign live_even = live[{sweep_entry, 1'b0}];
-  assign live_odd  = live[{sweep_entry, 1'b1}];
+  assign spared    = slice_id == 3'd0 && sweep_entry < 6'd2;
+  assign live_even = live[{sweep_entry, 1'b0}] && !spared;
+  assign live_odd  = live[{sweep_entry, 1'b1}] && !spared;
 
   // Both tokens are registered before they are counted or evicted, which
   // keeps the live-bit select apart from the quota chain.
