deliberate test bug: a bar lookup whose bar and short-bar sets are those of
the lookup before it is taken in that lookup's write cycle, a cycle early.
The macro does one access, the write, and returns the old word of the set,
so the later lookup decides and writes on a copy that lacks the earlier
one's change. This is fault 8 of model/lookup_pipe.m, the window of DR-50.

--- a/build/cce_slice_mem256/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_mem256/src/rtl/cce_bar_index.sv
@@ -244,7 +244,13 @@
 
   assign lookup_width_m1 = buffer_desc[lookup_buffer].width_m1;
   assign lookup_two_bands = buffer_desc[lookup_buffer].height_m1[5];
-  assign lookup_open = (lookup_tiles != 2'd0) & (post_state == POST_IDLE) & ~results_busy & (op_phase == 2'd0) & ~clearing;
+  // Take a lookup on the sets of the operation before in its write cycle
+  logic early_take;
+
+  assign early_take = (op_phase == 2'd3) & op_lookup & (offered.full_sig[7:0] == op_bar_set)
+                    & (offered.short_sig[7:0] == op_short_set);
+  assign lookup_open = (lookup_tiles != 2'd0) & (post_state == POST_IDLE) & ~results_busy
+                     & ((op_phase == 2'd0) | early_take) & ~clearing;
   assign lookup_take = lookup_open & offered_valid;
   assign last_column = (lookup_column == lookup_width_m1);
   assign last_lookup_band = (lookup_band == lookup_two_bands);
@@ -293,6 +299,8 @@
     if (reset) begin
       op_phase <= 2'd0;
       op_lookup <= 1'b0;
+    end else if (op_phase == 2'd3 && lookup_take) begin
+      op_phase <= 2'd1;
     end else if (op_phase != 2'd0) begin
       op_phase <= op_phase + 2'd1;
     end else if (lookup_take || clean_take) begin
