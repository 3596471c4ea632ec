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
