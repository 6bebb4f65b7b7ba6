deliberate test bug: the clock gate of tile buffer 0, bank 0 leaves the
write out of its enable, so the gate holds back the edge of every write
cycle of that bank (DR-R10, an early enable that is not a superset).

--- a/build/cce_slice_rev3/src/rtl/cce_tile_buffer.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_tile_buffer.sv
@@ -84,7 +84,7 @@
 
       cce_sram_256x128 u_sram (
         .clk         (clk),
-        .clock_enable(enable),
+        .clock_enable(buffer == 0 && bank == 0 ? emission_hit || request != '0 : enable),
         .test_enable (test_enable),
         .enable      (enable),
         .write (write_hit),
