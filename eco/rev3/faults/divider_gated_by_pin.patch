deliberate test bug: the divider's clock gate is fed a core clock that
the raw reset pins stop for a core reset alone, so the divided clock
stops at the asynchronous assertion and a pulse in progress is cut
short (DR-16).

--- a/build/cce_slice_rev3/src/rtl/cce_clock_reset.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_clock_reset.sv
@@ -93,7 +93,7 @@
 
   // Divide the core clock by two
   cce_clock_gate u_divider_gate (
-    .clk         (core_clk),
+    .clk         (core_clk & (core_rst_n | !axil_aresetn)),
     .enable      (divider_toggle),
     .test_enable (scan_mode),
     .gated_clk   (axil_clk)
