deliberate test bug: the divider hold takes the core reset pin itself
instead of its synchronized copy, so an asynchronous assertion reaches
the divider without a synchronizer (DR-16).

--- a/build/cce_slice_rev3/src/rtl/cce_clock_reset.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_clock_reset.sv
@@ -69,7 +69,7 @@
   // Hold the divider for a core reset alone
   // While axil_aresetn is low the divider runs, so the register port and its
   // master get clock edges in their reset even when both resets are low.
-  assign divider_hold = !core_pin_sync && axil_pin_sync;
+  assign divider_hold = !core_rst_n && axil_pin_sync;
 
   // Find the release of the core reset
   always_ff @(posedge core_clk) begin
