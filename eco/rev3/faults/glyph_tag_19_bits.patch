deliberate test bug: the glyph index compares only the low 19 of the 31
tag bits, as an entry that also stored its slot and lap bits would
(DR-13).

--- a/build/cce_slice_rev3/src/rtl/cce_glyph_index.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_glyph_index.sv
@@ -89,7 +89,7 @@
   // Compare the four ways
   always_comb begin
     for (int way = 0; way < 4; way++) begin
-      match[way] = row_q[32 * way + 31] && row_q[32 * way +: 31] == tag_q;
+      match[way] = row_q[32 * way + 31] && row_q[32 * way +: 19] == tag_q[18:0];
       free[way] = !row_q[32 * way + 31];
     end
   end
