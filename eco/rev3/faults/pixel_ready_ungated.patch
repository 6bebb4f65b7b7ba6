deliberate test bug: s_axis_pix_tready comes from its register alone,
without the asynchronous reset gate, so it stays 1 until the next edge
after core_rst_n falls (DR-22).

--- a/build/cce_slice_rev3/src/rtl/cce_pixel_in.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_pixel_in.sv
@@ -210,7 +210,7 @@
     end
   end
 
-  assign s_axis_pix_tready = ready_q && rst_sync_n;
+  assign s_axis_pix_tready = ready_q;
   assign cache_reset_busy = pending_q;
 
   // Register the accepted pixel as the analysis beat
