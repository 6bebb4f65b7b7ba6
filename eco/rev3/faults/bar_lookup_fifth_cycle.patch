deliberate test bug: the set operation waits one more cycle in its read
phase, so a lookup without contention is decided in its fifth cycle,
past the specification's 4-cycle limit.

--- a/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_bar_index.sv
@@ -289,11 +289,16 @@
   end
 
   // Sequence each set operation: read, capture, compare, write
+  logic op_read_wait;
   always_ff @(posedge clk) begin
     if (reset) begin
       op_phase <= 2'd0;
       op_lookup <= 1'b0;
+      op_read_wait <= 1'b0;
+    end else if (op_phase == 2'd1 && !op_read_wait) begin
+      op_read_wait <= 1'b1;
     end else if (op_phase != 2'd0) begin
+      op_read_wait <= 1'b0;
       op_phase <= op_phase + 2'd1;
     end else if (lookup_take || clean_take) begin
       op_phase <= 2'd1;
