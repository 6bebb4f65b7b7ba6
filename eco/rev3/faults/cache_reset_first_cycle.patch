deliberate test bug: the core takes a CONTROL.CACHE_RESET write in the
first of its two core cycles, before the axil_aclk edge that performs
it, so a read accepted at that edge sees the new value (DR-21).

--- a/build/cce_slice_rev3/src/rtl/cce_pixel_in.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_pixel_in.sv
@@ -136,7 +136,7 @@
   // Sequence the index clears and cache resets
   // A cache reset waits until the last accepted message has left the stream, as
   // the interface promises, not only until its emission has read the buffer.
-  assign reset_request = cache_reset_write && axil_phase;
+  assign reset_request = cache_reset_write;
   assign drained = !in_tile_q && busy_q == 2'b00 && bars_idle && stream_idle;
   assign clears_done = (glyph_cleared_q || glyph_clear_done) && (bar_cleared_q || bar_clear_done);
 
