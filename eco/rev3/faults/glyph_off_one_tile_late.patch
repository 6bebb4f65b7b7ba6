deliberate test bug: each tile takes the GLYPH_OFF value that the tile
before it saw at its first pixel, so the first tile to see a new value is
one tile late.

--- a/build/cce_slice_rev3/src/rtl/cce_glyph_matcher.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_glyph_matcher.sv
@@ -76,6 +76,7 @@
   logic [13:0] pixel_count;
   logic        eligible_now;
   logic        tile_glyph_off;
+  logic        next_glyph_off;
 
   logic        glyph_valid_q;
   logic        glyph_eligible_q;
@@ -125,7 +126,8 @@
   // ungated leaf.
   always_ff @(posedge clk) begin
     if (pix_valid && pix_beat.first) begin
-      tile_glyph_off <= glyph_off_last;
+      tile_glyph_off <= next_glyph_off;
+      next_glyph_off <= glyph_off_last;
     end
   end
 
