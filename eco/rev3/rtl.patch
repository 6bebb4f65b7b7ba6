Revision 3: a clock gate on each memory and ID 0x4343_4503

diff -ruN a/rtl/cce_axil_regs.sv b/rtl/cce_axil_regs.sv
--- a/rtl/cce_axil_regs.sv
+++ b/rtl/cce_axil_regs.sv
@@ -49,7 +49,7 @@
   localparam logic [9:0] ADDR_SCRATCH = 10'd6;
   localparam logic [9:0] ADDR_GLYPH_CONTROL = 10'd7;
 
-  localparam logic [31:0] ID_VALUE = 32'h4343_4502;
+  localparam logic [31:0] ID_VALUE = 32'h4343_4503;
   localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(BAND_HEIGHT), 4'd0, 4'(NUM_BAR_ENGINES)};
 
   logic        aw_ready;
diff -ruN a/rtl/cce_bar_index.sv b/rtl/cce_bar_index.sv
--- a/rtl/cce_bar_index.sv
+++ b/rtl/cce_bar_index.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                                clk,
   input  logic                                reset,
+  input  logic                                test_enable,
 
   input  logic [1:0][6:0]                     rows_written,
   input  tile_desc_t [1:0]                    buffer_desc,
@@ -342,8 +343,10 @@
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bar_bank
     cce_sram_256x128 u_sram (
-      .clk    (clk),
-      .enable (bar_enable[bank]),
+      .clk          (clk),
+      .clock_enable (bar_enable[bank]),
+      .test_enable  (test_enable),
+      .enable       (bar_enable[bank]),
       .write  (bar_write[bank]),
       .addr   (bar_addr),
       .wdata  (bar_wdata[bank]),
@@ -353,8 +356,10 @@
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_short_bank
     cce_sram_256x128 u_sram (
-      .clk    (clk),
-      .enable (short_enable[bank]),
+      .clk          (clk),
+      .clock_enable (short_enable[bank]),
+      .test_enable  (test_enable),
+      .enable       (short_enable[bank]),
       .write  (short_write[bank]),
       .addr   (short_addr),
       .wdata  (short_wdata[bank]),
@@ -365,12 +370,21 @@
   // Capture both sets in the cycle after the read
   logic [1:0][127:0] bar_row;
   logic [1:0][127:0] short_row;
+  logic              row_clk;
 
-  always_ff @(posedge clk) begin
-    if (op_phase == 2'd1) begin
-      bar_row <= bar_rdata;
-      short_row <= short_rdata;
-    end
+  // Clock the set rows only in the cycle that captures them
+  // The gate is their load enable, so they take the read data at every edge
+  // that it passes.
+  cce_clock_gate u_row_gate (
+    .clk         (clk),
+    .enable      (op_phase == 2'd1),
+    .test_enable (test_enable),
+    .gated_clk   (row_clk)
+  );
+
+  always_ff @(posedge row_clk) begin
+    bar_row <= bar_rdata;
+    short_row <= short_rdata;
   end
 
   logic [15:0] bar_cursor;
@@ -566,10 +580,19 @@
   end
 
   // Store the result of each bar at band * 64 + column
-  always_ff @(posedge clk) begin
-    if (result_valid) begin
-      result_table[result_address] <= {result_kind, result_info};
-    end
+  // The table is clocked only in the cycle of a store, so its gate is the
+  // store's enable.
+  logic result_clk;
+
+  cce_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      (result_valid),
+    .test_enable (test_enable),
+    .gated_clk   (result_clk)
+  );
+
+  always_ff @(posedge result_clk) begin
+    result_table[result_address] <= {result_kind, result_info};
   end
 
   // Read the table for the band emitter
diff -ruN a/rtl/cce_glyph_index.sv b/rtl/cce_glyph_index.sv
--- a/rtl/cce_glyph_index.sv
+++ b/rtl/cce_glyph_index.sv
@@ -5,6 +5,7 @@
 (
   input  logic        clk,
   input  logic        reset,
+  input  logic        test_enable,
 
   input  logic        lookup_valid,
   input  logic [9:0]  lookup_set,
@@ -53,8 +54,10 @@
     assign addr = clearing_q ? clear_addr_q : write_bank_q[bank] ? row_addr_q : lookup_set[7:0];
 
     cce_sram_256x128 u_sram (
-      .clk   (clk),
-      .enable(enable),
+      .clk         (clk),
+      .clock_enable(enable),
+      .test_enable (test_enable),
+      .enable      (enable),
       .write (write),
       .addr  (addr),
       .wdata (clearing_q ? 128'd0 : new_row),
diff -ruN a/rtl/cce_memory_gate.sv b/rtl/cce_memory_gate.sv
--- a/rtl/cce_memory_gate.sv
+++ b/rtl/cce_memory_gate.sv
@@ -0,0 +1,19 @@
+// Memory clock gate
+
+module cce_memory_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // Drive the 25 fF macro clock pin from a strong gate, since an ICGx1 leaves
+  // about 200 ps of slew at TT
+  ICGx8DC_ASAP7_75t_L u_cell (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/cce_slice.sv b/rtl/cce_slice.sv
--- a/rtl/cce_slice.sv
+++ b/rtl/cce_slice.sv
@@ -208,6 +208,7 @@
   ) u_tile_buffer (
     .clk           (core_clk),
     .reset         (core_reset),
+    .test_enable   (scan_en),
     .wr_valid      (wr_valid),
     .wr_buffer     (wr_buffer),
     .wr_bank       (wr_bank),
@@ -260,6 +261,7 @@
   cce_glyph_index u_glyph_index (
     .clk          (core_clk),
     .reset        (core_reset),
+    .test_enable  (scan_en),
     .lookup_valid (glyph_lookup_valid),
     .lookup_set   (glyph_lookup_set),
     .lookup_tag   (glyph_lookup_tag),
@@ -399,6 +401,7 @@
   ) u_bar_index (
     .clk             (core_clk),
     .reset           (core_reset),
+    .test_enable     (scan_en),
     .rows_written    (rows_written),
     .buffer_desc     (buffer_desc),
     .band_background (band_background),
diff -ruN a/rtl/cce_sram_256x128.sv b/rtl/cce_sram_256x128.sv
--- a/rtl/cce_sram_256x128.sv
+++ b/rtl/cce_sram_256x128.sv
@@ -2,6 +2,8 @@
 
 module cce_sram_256x128 (
   input  logic         clk,
+  input  logic         clock_enable,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -9,9 +11,19 @@
   output logic [127:0] rdata
 );
 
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
   // Read data is valid only in the cycle after a read
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
@@ -19,4 +31,8 @@
     .rd_out  (rdata)
   );
 
+  // Check that the gate passes the edge of every enabled cycle
+  assert property (@(posedge clk) enable |-> clock_enable || test_enable)
+    else $error("%m: memory enabled in a cycle whose clock edge the gate holds back");
+
 endmodule
diff -ruN a/rtl/cce_sram_256x64.sv b/rtl/cce_sram_256x64.sv
--- a/rtl/cce_sram_256x64.sv
+++ b/rtl/cce_sram_256x64.sv
@@ -2,6 +2,8 @@
 
 module cce_sram_256x64 (
   input  logic         clk,
+  input  logic         clock_enable,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -9,9 +11,19 @@
   output logic [63:0] rdata
 );
 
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
   // Read data is valid only in the cycle after a read
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
@@ -19,4 +31,8 @@
     .rd_out  (rdata)
   );
 
+  // Check that the gate passes the edge of every enabled cycle
+  assert property (@(posedge clk) enable |-> clock_enable || test_enable)
+    else $error("%m: memory enabled in a cycle whose clock edge the gate holds back");
+
 endmodule
diff -ruN a/rtl/cce_stream_packer.sv b/rtl/cce_stream_packer.sv
--- a/rtl/cce_stream_packer.sv
+++ b/rtl/cce_stream_packer.sv
@@ -621,8 +621,10 @@
     assign bank_read = fifo_read && read_ptr[0] == 1'(bank);
 
     cce_sram_256x64 u_sram (
-      .clk    (gated_clk),
-      .enable (bank_write || bank_read),
+      .clk          (clk),
+      .clock_enable (clock_enable && (bank_write || bank_read)),
+      .test_enable  (test_enable),
+      .enable       (bank_write || bank_read),
       .write  (bank_write),
       .addr   (bank_write ? write_ptr[8:1] : read_ptr[8:1]),
       .wdata  (pack_bytes[63:0]),
diff -ruN a/rtl/cce_subcodec_coder.sv b/rtl/cce_subcodec_coder.sv
--- a/rtl/cce_subcodec_coder.sv
+++ b/rtl/cce_subcodec_coder.sv
@@ -240,15 +240,32 @@
     end
   end
 
+  // Clock the palette only in the cycle that adds a color
+  // The gate is the palette's write enable. It takes core_clk with the unit's
+  // enable folded in, since a gate behind the unit's gate would put the
+  // palette a gate delay late.
+  logic palette_write;
+  logic palette_clk;
+
+  assign palette_write = clock_enable && beat_valid_q && new_color && base_colors < 7'(PALETTE_SIZE);
+
+  cce_clock_gate u_palette_gate (
+    .clk         (clk),
+    .enable      (palette_write),
+    .test_enable (test_enable),
+    .gated_clk   (palette_clk)
+  );
+
+  always_ff @(posedge palette_clk) begin
+    palette_q[base_colors[5:0]] <= beat_q.color;
+  end
+
   always_ff @(posedge gated_clk) begin
     if (beat_valid_q) begin
       idx_beat <= beat_q;
       idx_index <= beat_index;
       prev_beat_index_q <= beat_index;
       final_buffer_q <= beat_q.buffer;
-      if (new_color && base_colors < 7'(PALETTE_SIZE)) begin
-        palette_q[base_colors[5:0]] <= beat_q.color;
-      end
       run_q <= run_start ? 13'd1 : run_q + 13'd1;
       rlex_bytes_q <= (beat_q.first ? 14'd14 : rlex_bytes_q) + rlex_add;
       raw_bytes_q <= (beat_q.first ? 14'd13 : raw_bytes_q) + 14'd3;
diff -ruN a/rtl/cce_tile_buffer.sv b/rtl/cce_tile_buffer.sv
--- a/rtl/cce_tile_buffer.sv
+++ b/rtl/cce_tile_buffer.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                              clk,
   input  logic                              reset,
+  input  logic                              test_enable,
 
   input  logic                              wr_valid,
   input  logic                              wr_buffer,
@@ -82,8 +83,10 @@
       assign bank_grant[buffer][bank] = grant;
 
       cce_sram_256x128 u_sram (
-        .clk   (clk),
-        .enable(enable),
+        .clk         (clk),
+        .clock_enable(enable),
+        .test_enable (test_enable),
+        .enable      (enable),
         .write (write_hit),
         .addr  (addr),
         .wdata (wr_data),
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,6 +1,7 @@
 rtl/cce_pkg.sv
 rtl/cce_sync.sv
 rtl/cce_clock_gate.sv
+rtl/cce_memory_gate.sv
 rtl/cce_reset_select.sv
 rtl/cce_sram_256x128.sv
 rtl/cce_sram_256x64.sv
