Wide index memories: a simulation model of the 256x256 macro beside revision 3's bench

diff -ruN a/tb/models/fakeram7_256x256.sv b/tb/models/fakeram7_256x256.sv
--- a/tb/models/fakeram7_256x256.sv
+++ b/tb/models/fakeram7_256x256.sv
@@ -0,0 +1,49 @@
+// Single-port memory model, 256 words of 256 bits
+
+// Scan enable for the macro models' clock check
+// The bench drives it from its own scan_en, which it also drives into the
+// scan_en port of cce_slice. The guard lets each model file, and the bench,
+// carry the package, so that a model also elaborates on its own.
+`ifndef CCE_MACRO_TEST
+`define CCE_MACRO_TEST
+package cce_macro_test;
+  bit scan_en;
+endpackage
+`endif
+
+module fakeram7_256x256 (
+  output logic [255:0] rd_out,
+  input  logic [7:0]   addr_in,
+  input  logic         we_in,
+  input  logic [255:0] wd_in,
+  input  logic         clk,
+  input  logic         ce_in
+);
+
+  logic [255:0] words [256];
+
+  // Read the old word and write the new one
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      rd_out <= words[addr_in];
+      if (we_in) begin
+        words[addr_in] <= wd_in;
+      end
+    end
+  end
+
+  // Fail on a clock edge in a cycle that does not enable the macro
+  // The gate enable of both wrappers is ce_in itself, so in functional
+  // operation such an edge is one that the gate should have held back. While
+  // scan_en is high the test pin holds every gate open, and the macro ignores
+  // the edge. scan_en is the bench's, as cce_macro_test holds it, since the
+  // gate's own test pin would hide a test connection wired wrong.
+  always @(posedge clk) begin
+    if (ce_in === 1'b0 && cce_macro_test::scan_en !== 1'b1) begin
+      $display("BENCH FAIL: %m: the macro clock rose at %0.4f ns while ce_in was low", $realtime);
+      $error("%m: macro clocked in a cycle that does not enable it");
+      $finish;
+    end
+  end
+
+endmodule
