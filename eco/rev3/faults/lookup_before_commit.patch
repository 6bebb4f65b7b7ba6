deliberate test bug: the bar lookups of a tile start without waiting
for the previous tile's commit or drop, scrub and sweep (DR-15).

--- a/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
@@ -244,7 +244,7 @@
 
   assign lookup_width_m1 = buffer_desc[lookup_buffer].width_m1;
   assign lookup_two_bands = buffer_desc[lookup_buffer].height_m1[5];
-  assign lookup_open = (lookup_tiles != 2'd0) & (post_state == POST_IDLE) & ~results_busy & (op_phase == 2'd0) & ~clearing;
+  assign lookup_open = (lookup_tiles != 2'd0) & ~results_busy & (op_phase == 2'd0) & ~clearing;
   assign lookup_take = lookup_open & offered_valid;
   assign last_column = (lookup_column == lookup_width_m1);
   assign last_lookup_band = (lookup_band == lookup_two_bands);
