Wide index memories: the bar and short-bar pairs on one 256x256 macro each

diff -ruN a/rtl/cce_bar_index.sv b/rtl/cce_bar_index.sv
--- a/rtl/cce_bar_index.sv	2026-12-25 14:38:21.243403873 +0000
+++ b/rtl/cce_bar_index.sv	2026-12-25 14:38:45.918372622 +0000
@@ -341,31 +341,33 @@
   logic [1:0][127:0]     short_wdata;
   logic [1:0][127:0]     short_rdata;
 
-  for (genvar bank = 0; bank < 2; bank++) begin : g_bar_bank
-    cce_sram_256x128 u_sram (
-      .clk          (clk),
-      .clock_enable (bar_enable[bank]),
-      .test_enable  (test_enable),
-      .enable       (bar_enable[bank]),
-      .write  (bar_write[bank]),
-      .addr   (bar_addr),
-      .wdata  (bar_wdata[bank]),
-      .rdata  (bar_rdata[bank])
-    );
-  end
-
-  for (genvar bank = 0; bank < 2; bank++) begin : g_short_bank
-    cce_sram_256x128 u_sram (
-      .clk          (clk),
-      .clock_enable (short_enable[bank]),
-      .test_enable  (test_enable),
-      .enable       (short_enable[bank]),
-      .write  (short_write[bank]),
-      .addr   (short_addr),
-      .wdata  (short_wdata[bank]),
-      .rdata  (short_rdata[bank])
-    );
-  end
+  // One 256x256 macro holds each index, a set in each word: the word is
+  // the row that revision 3 keeps at one address of its two 256x128 macros,
+  // bank 0 in the lower half. The requests keep revision 3's form, with one
+  // bit for each half, so that every access is issued in revision 3's cycle.
+  // The two bits of each pair are equal in every cycle (checked below), and
+  // the macro takes those of bank 0.
+  cce_sram_256x256 u_bar_sram (
+    .clk          (clk),
+    .clock_enable (bar_enable[0]),
+    .test_enable  (test_enable),
+    .enable       (bar_enable[0]),
+    .write        (bar_write[0]),
+    .addr         (bar_addr),
+    .wdata        (bar_wdata),
+    .rdata        (bar_rdata)
+  );
+
+  cce_sram_256x256 u_short_sram (
+    .clk          (clk),
+    .clock_enable (short_enable[0]),
+    .test_enable  (test_enable),
+    .enable       (short_enable[0]),
+    .write        (short_write[0]),
+    .addr         (short_addr),
+    .wdata        (short_wdata),
+    .rdata        (short_rdata)
+  );
 
   // Capture both sets in the cycle after the read
   logic [1:0][127:0] bar_row;
@@ -771,4 +773,42 @@
   // A clear starts only on a settled index
   assert property (@(posedge clk) disable iff (reset) clear_start |-> bars_idle);
 
+  // The whole-set write
+  // A 256x256 word is written whole, so no cycle may read one half of a set
+  // while it writes the other: both halves of every request are equal.
+  assert property (@(posedge clk) disable iff (reset) bar_enable[1] == bar_enable[0] && bar_write[1] == bar_write[0])
+    else $error("%m: the two halves of a bar set are accessed apart");
+  assert property (@(posedge clk) disable iff (reset) short_enable[1] == short_enable[0] && short_write[1] == short_write[0])
+    else $error("%m: the two halves of a short-bar set are accessed apart");
+
+  // The newest copy of a set is the operation's own read: the write phase
+  // writes the set that was read three cycles before, and no write to the
+  // macro comes between them.
+  assert property (@(posedge clk) disable iff (reset) op_phase == 2'd3 |->
+      $past(bar_enable[0], 3) && !$past(bar_write[0], 3) && $past(bar_addr, 3) == bar_addr
+      && !$past(bar_write[0], 2) && !$past(bar_write[0], 1))
+    else $error("%m: a bar set is written from a read that is not its newest copy");
+  assert property (@(posedge clk) disable iff (reset) op_phase == 2'd3 |->
+      $past(short_enable[0], 3) && !$past(short_write[0], 3) && $past(short_addr, 3) == short_addr
+      && !$past(short_write[0], 2) && !$past(short_write[0], 1))
+    else $error("%m: a short-bar set is written from a read that is not its newest copy");
+
+  // The copy that an operation decides on and writes from is its own read
+  assert property (@(posedge clk) disable iff (reset) op_phase == 2'd2 |->
+      bar_row == $past(bar_rdata) && short_row == $past(short_rdata))
+    else $error("%m: a set operation decides on a copy that is not its own read");
+
+  // Every way that a write does not replace keeps what that read returned,
+  // its valid bit at most cleared
+  for (genvar way = 0; way < 4; way++) begin : g_set_rule
+    assert property (@(posedge clk) disable iff (reset) op_phase == 2'd3 && !bar_replace_ways[way] |->
+        bar_wdata[way / 2][64 * (way % 2) +: 63] == $past(bar_rdata[way / 2][64 * (way % 2) +: 63], 2)
+        && (!bar_wdata[way / 2][64 * (way % 2) + 63] || $past(bar_rdata[way / 2][64 * (way % 2) + 63], 2)))
+      else $error("%m: a write of bar set %0d changes way %0d, which it does not replace", bar_addr, way);
+    assert property (@(posedge clk) disable iff (reset) op_phase == 2'd3 && !short_replace_ways[way] |->
+        short_wdata[way / 2][64 * (way % 2) +: 63] == $past(short_rdata[way / 2][64 * (way % 2) +: 63], 2)
+        && (!short_wdata[way / 2][64 * (way % 2) + 63] || $past(short_rdata[way / 2][64 * (way % 2) + 63], 2)))
+      else $error("%m: a write of short-bar set %0d changes way %0d, which it does not replace", short_addr, way);
+  end
+
 endmodule
diff -ruN a/rtl/cce_sram_256x256.sv b/rtl/cce_sram_256x256.sv
--- a/rtl/cce_sram_256x256.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cce_sram_256x256.sv	2026-12-25 14:38:45.733520941 +0000
@@ -0,0 +1,39 @@
+// Index memory, 256 x 256, one whole set in each word
+
+module cce_sram_256x256 (
+  input  logic         clk,
+  input  logic         clock_enable,
+  input  logic         test_enable,
+  input  logic         enable,
+  input  logic         write,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
+  logic gated_clk;
+
+  // Pass the edges of enabled cycles only
+  cce_memory_gate u_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_clk)
+  );
+
+  // Read data is valid only in the cycle after a read
+  // The macro has no write mask, so every write replaces the whole word.
+  fakeram7_256x256 u_macro (
+    .clk     (gated_clk),
+    .ce_in   (enable),
+    .we_in   (write),
+    .addr_in (addr),
+    .wd_in   (wdata),
+    .rd_out  (rdata)
+  );
+
+  // Check that the gate passes the edge of every enabled cycle
+  assert property (@(posedge clk) enable |-> clock_enable || test_enable)
+    else $error("%m: memory enabled in a cycle whose clock edge the gate holds back");
+
+endmodule
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f	2026-12-25 14:38:21.249702894 +0000
+++ b/rtl/files.f	2026-12-25 14:38:45.934644494 +0000
@@ -5,6 +5,7 @@
 rtl/cce_reset_select.sv
 rtl/cce_sram_256x128.sv
 rtl/cce_sram_256x64.sv
+rtl/cce_sram_256x256.sv
 rtl/cce_clock_reset.sv
 rtl/cce_axil_regs.sv
 rtl/cce_glyph_control.sv
