deliberate test bug: the clock gate of the short-bar index's 256x256
macro takes the inverse of scan_en at its test pin, so in functional
operation it passes every edge to its macro, as mutant 17 of revision 3
does to a tile buffer gate. Function at the ports is unchanged.

--- a/build/cce_slice_mem256/src/rtl/cce_bar_index.sv
+++ b/build/cce_slice_mem256/src/rtl/cce_bar_index.sv
@@ -361,7 +361,7 @@
   cce_sram_256x256 u_short_sram (
     .clk          (clk),
     .clock_enable (short_enable[0]),
-    .test_enable  (test_enable),
+    .test_enable  (!test_enable),
     .enable       (short_enable[0]),
     .write        (short_write[0]),
     .addr         (short_addr),
