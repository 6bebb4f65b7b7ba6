deliberate test bug: the clock gate of tile buffer 1, bank 0 takes the
inverse of scan_en at its test pin, so in functional operation it passes
every edge to its macro, as mutant 17 of the revision does. Function at
the ports is unchanged, and only the testbench's gate edge check sees it.

--- a/build/cce_slice_rev3/src/rtl/cce_tile_buffer.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_tile_buffer.sv
@@ -85,7 +85,7 @@
       cce_sram_256x128 u_sram (
         .clk         (clk),
         .clock_enable(enable),
-        .test_enable (test_enable),
+        .test_enable (buffer == 1 && bank == 0 ? !test_enable : test_enable),
         .enable      (enable),
         .write (write_hit),
         .addr  (addr),
