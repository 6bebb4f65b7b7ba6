deliberate test bug: each operation of the bar index keeps the set that it
read, and the next operation on the same set writes the ways that it does
not replace from that copy instead of its own read. The copy predates the
previous operation's write, so a write to one set on consecutive
operations undoes the one before it, the window of DR-50 on the bar and
short-bar macros.

--- a/build/cce_slice_mem256/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_mem256/src/rtl/cce_bar_index.sv
@@ -463,9 +463,38 @@
   assign bar_keep = op_lookup ? 4'b1111 : ~bar_free;
   assign short_keep = op_lookup ? 4'b1111 : ~short_free;
 
+  // Keep each operation's set for the next operation on the same set
+  logic [1:0][127:0] bar_copy;
+  logic [1:0][127:0] short_copy;
+  logic [7:0]        bar_copy_set;
+  logic [7:0]        short_copy_set;
+  logic              copy_valid;
+  logic [1:0][127:0] bar_base;
+  logic [1:0][127:0] short_base;
+
+  always_ff @(posedge clk) begin
+    if (reset || clearing) begin
+      copy_valid <= 1'b0;
+    end else if (op_phase == 2'd3) begin
+      copy_valid <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (op_phase == 2'd3) begin
+      bar_copy <= bar_row;
+      short_copy <= short_row;
+      bar_copy_set <= op_bar_set;
+      short_copy_set <= op_short_set;
+    end
+  end
+
+  assign bar_base = (copy_valid && bar_copy_set == op_bar_set) ? bar_copy : bar_row;
+  assign short_base = (copy_valid && short_copy_set == op_short_set) ? short_copy : short_row;
+
   for (genvar bank = 0; bank < 2; bank++) begin : g_rewrite
-    assign bar_wdata[bank] = rewrite_row(bar_row[bank], bar_keep[2 * bank +: 2], bar_replace_ways[2 * bank +: 2], bar_new_entry);
-    assign short_wdata[bank] = rewrite_row(short_row[bank], short_keep[2 * bank +: 2], short_replace_ways[2 * bank +: 2], short_new_entry);
+    assign bar_wdata[bank] = rewrite_row(bar_base[bank], bar_keep[2 * bank +: 2], bar_replace_ways[2 * bank +: 2], bar_new_entry);
+    assign short_wdata[bank] = rewrite_row(short_base[bank], short_keep[2 * bank +: 2], short_replace_ways[2 * bank +: 2], short_new_entry);
   end
 
   // Drive the memory ports
