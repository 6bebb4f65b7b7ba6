Register port held while the core is in reset

diff -rN -U1 a/rtl/cce_axil_regs.sv b/rtl/cce_axil_regs.sv
--- a/rtl/cce_axil_regs.sv
+++ b/rtl/cce_axil_regs.sv
@@ -10,2 +10,3 @@
   input  logic        axil_rst_sync_n,
+  input  logic        core_rst_sync_n,
 
@@ -64,2 +65,5 @@
   logic        write_perform;
+  logic        aw_take;
+  logic        w_take;
+  logic        ar_take;
   logic [9:0]  read_addr;
@@ -75,14 +79,22 @@
 
-  // Gate the handshake outputs with the reset
-  // The handshakes inside use the registers alone, which the synchronous
-  // reset clears at the next edge, so the asynchronous gate stays off every
-  // internal path.
-  assign s_axil_awready = aw_ready & axil_rst_sync_n;
-  assign s_axil_wready = w_ready & axil_rst_sync_n;
+  // Gate the handshake outputs with both resets
+  // The port's own reset clears its registers at the next edge, so its
+  // asynchronous gate stays off the handshakes inside.
+  assign s_axil_awready = aw_ready & axil_rst_sync_n & core_rst_sync_n;
+  assign s_axil_wready = w_ready & axil_rst_sync_n & core_rst_sync_n;
   assign s_axil_bvalid = b_valid & axil_rst_sync_n;
-  assign s_axil_arready = ar_ready & axil_rst_sync_n;
+  assign s_axil_arready = ar_ready & axil_rst_sync_n & core_rst_sync_n;
   assign s_axil_rvalid = r_valid & axil_rst_sync_n;
 
+  // Hold every transfer while the core is in reset
+  // The divider runs on for up to four core cycles after core_rst_n falls,
+  // and the registers behind the port are the core's. The core reset's
+  // synchronizer output falls with the pin, so no address, data or read is
+  // taken and no held write is performed until the core is released.
+  assign aw_take = s_axil_awvalid && aw_ready && core_rst_sync_n;
+  assign w_take = s_axil_wvalid && w_ready && core_rst_sync_n;
+  assign ar_take = s_axil_arvalid && ar_ready && core_rst_sync_n;
+
   // Perform the write once address and data are held
-  assign write_perform = !aw_ready && !w_ready && !b_valid;
+  assign write_perform = !aw_ready && !w_ready && !b_valid && core_rst_sync_n;
   assign write_mapped = write_addr <= ADDR_SCRATCH;
@@ -127,6 +139,6 @@
     end else begin
-      if (s_axil_awvalid && aw_ready) begin
+      if (aw_take) begin
         aw_ready <= 1'b0;
       end
-      if (s_axil_wvalid && w_ready) begin
+      if (w_take) begin
         w_ready <= 1'b0;
@@ -189,4 +201,4 @@
     end else begin
-      read_held <= s_axil_arvalid && ar_ready;
-      if (s_axil_arvalid && ar_ready) begin
+      read_held <= ar_take;
+      if (ar_take) begin
         ar_ready <= 1'b0;
diff -rN -U1 a/rtl/cce_clock_reset.sv b/rtl/cce_clock_reset.sv
--- a/rtl/cce_clock_reset.sv
+++ b/rtl/cce_clock_reset.sv
@@ -103,2 +103,11 @@
 
+  // Check the core release against the register port's clock
+  // The register port's ready outputs give the release one axil_clk period,
+  // so no axil_clk edge may follow a rise of the core reset's synchronizer
+  // output at the next core_clk edge while the port is out of reset.
+  core_release_before_axil_edge: assert property (
+    @(posedge core_clk) disable iff (scan_mode)
+    $rose(core_rst_sync_n) && axil_rst_sync_n |-> !divider_toggle
+  ) else $error("axil_clk edge one core_clk cycle after the core release");
+
   // Synchronize the register port reset release
diff -rN -U1 a/rtl/cce_slice.sv b/rtl/cce_slice.sv
--- a/rtl/cce_slice.sv
+++ b/rtl/cce_slice.sv
@@ -87,2 +87,3 @@
     .axil_rst_sync_n     (axil_rst_sync_n),
+    .core_rst_sync_n     (core_rst_sync_n),
     .s_axil_awaddr       (s_axil_awaddr),
