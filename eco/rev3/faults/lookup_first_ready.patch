deliberate test bug: the lookup sequencer serves the lowest engine that
offers a lookup instead of the engine that holds the next bar in
message order (DR-18).

--- a/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
@@ -256,8 +256,8 @@
   always_comb begin
     offered = '0;
     offered_valid = 1'b0;
-    for (int engine = 0; engine < N; engine++) begin
-      if (lookup_engine == ENGINE_BITS'(engine)) begin
+    for (int engine = N - 1; engine >= 0; engine--) begin
+      if (lookup_valid[engine]) begin
         offered = lookup[engine];
         offered_valid = lookup_valid[engine];
       end
@@ -266,7 +266,7 @@
 
   // Serve only that engine
   for (genvar engine = 0; engine < N; engine++) begin : g_ready
-    assign lookup_ready[engine] = lookup_open & (lookup_engine == ENGINE_BITS'(engine));
+    assign lookup_ready[engine] = lookup_open & lookup_valid[engine] & ((lookup_valid & ((N'(1) << engine) - N'(1))) == '0);
   end
 
   // Step through the bars of the tile
