deliberate test bug: a committed tile goes back to idle without the
expiry sweep, so an old entry in a quiet set is never invalidated and
looks young again once its age wraps (DR-14).

--- a/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
@@ -705,7 +705,7 @@
         end
         POST_DECIDE: begin
           if (decide_valid) begin
-            post_state <= decide_commit ? POST_SWEEP : POST_SCRUB;
+            post_state <= decide_commit ? POST_IDLE : POST_SCRUB;
           end
         end
         POST_SCRUB: begin
