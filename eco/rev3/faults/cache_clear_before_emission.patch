deliberate test bug: the cache reset waits only for the tile in
progress and the bar index, not for the accepted tiles' emission, so
the indexes are cleared before the last messages have left (DR-12).

--- a/build/cce_slice_rev3/src/rtl/cce_pixel_in.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_pixel_in.sv
@@ -137,7 +137,7 @@
   // A cache reset waits until the last accepted message has left the stream, as
   // the interface promises, not only until its emission has read the buffer.
   assign reset_request = cache_reset_write && axil_phase;
-  assign drained = !in_tile_q && busy_q == 2'b00 && bars_idle && stream_idle;
+  assign drained = !in_tile_q && bars_idle;
   assign clears_done = (glyph_cleared_q || glyph_clear_done) && (bar_cleared_q || bar_clear_done);
 
   always_comb begin
