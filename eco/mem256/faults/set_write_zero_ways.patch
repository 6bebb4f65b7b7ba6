deliberate test bug: a whole-set write of the bar and short-bar macros
writes zeros into every way that it does not replace, so each insert,
hit, sweep or scrub empties the rest of its set.

--- a/build/cce_slice_mem256/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_mem256/src/rtl/cce_bar_index.sv
@@ -72,7 +72,7 @@
       if (replace[half]) begin
         result[64 * half +: 64] = entry;
       end else begin
-        result[64 * half +: 64] = {row[64 * half + 63] & keep[half], row[64 * half +: 63]};
+        result[64 * half +: 64] = 64'd0;
       end
     end
     return result;
