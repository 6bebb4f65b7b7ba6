Revision 2: GLYPH_CONTROL at 0x01C and ID 0x4343_4502

diff -ruN a/rtl/cce_axil_regs.sv b/rtl/cce_axil_regs.sv
--- a/rtl/cce_axil_regs.sv
+++ b/rtl/cce_axil_regs.sv
@@ -29,6 +29,9 @@
 
   output logic        cache_reset_write,
   output logic        framing_clear_write,
+  output logic        glyph_control_write,
+  output logic        glyph_control_data,
+  input  logic        glyph_off_before,
   input  logic        cache_reset_busy,
   input  logic        framing_error,
   input  logic        slice_idle,
@@ -44,8 +47,9 @@
   localparam logic [9:0] ADDR_MESSAGE_COUNT = 10'd4;
   localparam logic [9:0] ADDR_GLYPH_HIT_COUNT = 10'd5;
   localparam logic [9:0] ADDR_SCRATCH = 10'd6;
+  localparam logic [9:0] ADDR_GLYPH_CONTROL = 10'd7;
 
-  localparam logic [31:0] ID_VALUE = 32'h4343_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4343_4502;
   localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(BAND_HEIGHT), 4'd0, 4'(NUM_BAR_ENGINES)};
 
   logic        aw_ready;
@@ -85,13 +89,15 @@
 
   // Perform the write once address and data are held
   assign write_perform = !aw_ready && !w_ready && !b_valid;
-  assign write_mapped = write_addr <= ADDR_SCRATCH;
+  assign write_mapped = write_addr <= ADDR_GLYPH_CONTROL;
 
   // Request core-side actions for the write edge
   // These are combinational from the held write, so they are 1 exactly in
   // the register cycle that ends with the edge performing the write.
   assign cache_reset_write = write_perform && write_addr == ADDR_CONTROL && write_strb[0] && write_data[0];
   assign framing_clear_write = write_perform && write_addr == ADDR_STATUS && write_strb[0] && write_data[0];
+  assign glyph_control_write = write_perform && write_addr == ADDR_GLYPH_CONTROL && write_strb[0];
+  assign glyph_control_data = write_data[0];
 
   // Keep the writable fields as they were before the last edge
   // A read takes only its address at the handshake and selects its data at
@@ -104,7 +110,7 @@
   end
 
   // Select the read value
-  assign read_mapped = read_addr <= ADDR_SCRATCH;
+  assign read_mapped = read_addr <= ADDR_GLYPH_CONTROL;
 
   always_comb begin
     case (read_addr)
@@ -115,6 +121,7 @@
       ADDR_MESSAGE_COUNT: read_value = message_count;
       ADDR_GLYPH_HIT_COUNT: read_value = glyph_hit_count;
       ADDR_SCRATCH: read_value = scratch_before;
+      ADDR_GLYPH_CONTROL: read_value = {31'd0, glyph_off_before};
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/cce_glyph_control.sv b/rtl/cce_glyph_control.sv
--- a/rtl/cce_glyph_control.sv
+++ b/rtl/cce_glyph_control.sv
@@ -0,0 +1,39 @@
+// Glyph control register
+
+module cce_glyph_control (
+  input  logic clk,
+  input  logic reset,
+  input  logic axil_phase,
+  input  logic write,
+  input  logic write_data,
+  output logic glyph_off_before,
+  output logic glyph_off_last
+);
+
+  logic glyph_off;
+
+  // Take a write at the register port's edge
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      glyph_off <= 1'b0;
+    end else if (write && axil_phase) begin
+      glyph_off <= write_data;
+    end
+  end
+
+  // Keep the value of the last register port edge for reads
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      glyph_off_before <= 1'b0;
+    end else if (axil_phase) begin
+      glyph_off_before <= glyph_off;
+    end
+  end
+
+  // Give the value from before the last core edge
+  // A write can only land on a register port edge. After such an edge the
+  // copy still holds the old value, and after any other edge the register
+  // has not changed.
+  assign glyph_off_last = axil_phase ? glyph_off : glyph_off_before;
+
+endmodule
diff -ruN a/rtl/cce_glyph_matcher.sv b/rtl/cce_glyph_matcher.sv
--- a/rtl/cce_glyph_matcher.sv
+++ b/rtl/cce_glyph_matcher.sv
@@ -9,6 +9,7 @@
 
   input  logic        pix_valid,
   input  pixel_beat_t pix_beat,
+  input  logic        glyph_off_last,
 
   output logic        lookup_valid,
   output logic [9:0]  lookup_set,
@@ -74,6 +75,7 @@
   logic [63:0] first_next;
   logic [13:0] pixel_count;
   logic        eligible_now;
+  logic        tile_glyph_off;
 
   logic        glyph_valid_q;
   logic        glyph_eligible_q;
@@ -116,7 +118,16 @@
 
   // Judge the size from the length word
   assign pixel_count = (14'(length_q[11:6]) + 14'd1) * (14'(length_q[5:0]) + 14'd1);
-  assign eligible_now = pixel_count <= 14'(GLYPH_MAX_PIXELS);
+  assign eligible_now = pixel_count <= 14'(GLYPH_MAX_PIXELS) && !tile_glyph_off;
+
+  // Keep GLYPH_OFF as it was at the edge that accepted the tile's first pixel
+  // This flop runs on the free clock, so that it matches a spare flop on an
+  // ungated leaf.
+  always_ff @(posedge clk) begin
+    if (pix_valid && pix_beat.first) begin
+      tile_glyph_off <= glyph_off_last;
+    end
+  end
 
   always_ff @(posedge gated_clk) begin
     if (final_q) begin
diff -ruN a/rtl/cce_slice.sv b/rtl/cce_slice.sv
--- a/rtl/cce_slice.sv
+++ b/rtl/cce_slice.sv
@@ -73,6 +73,10 @@
   // Register port
   logic        cache_reset_write;
   logic        framing_clear_write;
+  logic        glyph_control_write;
+  logic        glyph_control_data;
+  logic        glyph_off_before;
+  logic        glyph_off_last;
   logic        cache_reset_busy;
   logic        framing_error;
   logic        slice_idle;
@@ -104,6 +108,9 @@
     .s_axil_rready       (s_axil_rready),
     .cache_reset_write   (cache_reset_write),
     .framing_clear_write (framing_clear_write),
+    .glyph_control_write (glyph_control_write),
+    .glyph_control_data  (glyph_control_data),
+    .glyph_off_before    (glyph_off_before),
     .cache_reset_busy    (cache_reset_busy),
     .framing_error       (framing_error),
     .slice_idle          (slice_idle),
@@ -111,6 +118,17 @@
     .glyph_hit_count     (glyph_hit_count)
   );
 
+  // Glyph control register
+  cce_glyph_control u_glyph_control (
+    .clk              (core_clk),
+    .reset            (core_reset),
+    .axil_phase       (axil_phase),
+    .write            (glyph_control_write),
+    .write_data       (glyph_control_data),
+    .glyph_off_before (glyph_off_before),
+    .glyph_off_last   (glyph_off_last)
+  );
+
   // Pixel input and tile writer
   logic              pix_valid;
   pixel_beat_t       pix_beat;
@@ -226,6 +244,7 @@
     .test_enable        (scan_en),
     .pix_valid          (pix_valid),
     .pix_beat           (pix_beat),
+    .glyph_off_last     (glyph_off_last),
     .lookup_valid       (glyph_lookup_valid),
     .lookup_set         (glyph_lookup_set),
     .lookup_tag         (glyph_lookup_tag),
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -6,6 +6,7 @@
 rtl/cce_sram_256x64.sv
 rtl/cce_clock_reset.sv
 rtl/cce_axil_regs.sv
+rtl/cce_glyph_control.sv
 rtl/cce_pixel_in.sv
 rtl/cce_tile_buffer.sv
 rtl/cce_glyph_matcher.sv
