deliberate test bug: an operation on the bar or short-bar set of the
operation before it keeps that operation's captured set instead of its
own read, for the compare and for the write. The kept copy predates the
earlier operation's write. This is fault 9 of model/lookup_pipe.m.

--- a/build/cce_slice_mem256/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_mem256/src/rtl/cce_bar_index.sv
@@ -384,9 +384,33 @@
     .gated_clk   (row_clk)
   );
 
+  // Keep the row of the operation before when this one is on the same set
+  logic [7:0] bar_last_set;
+  logic [7:0] short_last_set;
+  logic       last_valid;
+
+  always_ff @(posedge clk) begin
+    if (reset || clearing) begin
+      last_valid <= 1'b0;
+    end else if (op_phase == 2'd3) begin
+      last_valid <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (op_phase == 2'd3) begin
+      bar_last_set <= op_bar_set;
+      short_last_set <= op_short_set;
+    end
+  end
+
   always_ff @(posedge row_clk) begin
-    bar_row <= bar_rdata;
-    short_row <= short_rdata;
+    if (!(last_valid && bar_last_set == op_bar_set)) begin
+      bar_row <= bar_rdata;
+    end
+    if (!(last_valid && short_last_set == op_short_set)) begin
+      short_row <= short_rdata;
+    end
   end
 
   logic [15:0] bar_cursor;
