deliberate test bug: a dropped tile leaves the bar and short-bar cursors
where its inserts moved them instead of returning them to the committed
values (DR-1).

--- a/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
@@ -537,9 +537,6 @@
         if (decide_commit) begin
           bar_committed <= bar_cursor;
           short_committed <= short_cursor;
-        end else begin
-          bar_cursor <= bar_committed;
-          short_cursor <= short_committed;
         end
       end
     end
