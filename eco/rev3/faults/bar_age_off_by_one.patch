deliberate test bug: the bar age test compares cursor minus stamp
instead of cursor minus stamp minus one, so a bar entry of age 32,768
no longer hits (DR-14, the age rule).

--- a/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
@@ -408,7 +408,7 @@
       logic        short_live;
       bar_entry = bar_row[way / 2][64 * (way % 2) +: 64];
       short_entry = short_row[way / 2][64 * (way % 2) +: 64];
-      bar_live = bar_entry[63] & ~1'(16'(bar_cursor + ~bar_entry[62:47]) >> 15);
+      bar_live = bar_entry[63] & ~1'(16'(bar_cursor - bar_entry[62:47]) >> 15);
       short_live = short_entry[63] & ~1'(15'(short_cursor + ~short_entry[62:48]) >> 14);
       bar_match[way] <= bar_live & (bar_entry[46:0] == op_bar_tag);
       bar_free[way] <= ~bar_live;
