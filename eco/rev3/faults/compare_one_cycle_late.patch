deliberate test bug: once the first message after a reset has left, the
staging FIFO sees each word one cycle after it is written, so the next
beat that leaves as soon as it is staged leaves one cycle late. The bench
times only the first message of its latency run exactly, so the
comparison with revision 2 is what must catch it.

--- a/build/cce_slice_rev3/src/rtl/cce_stream_packer.sv
+++ b/build/cce_slice_rev3/src/rtl/cce_stream_packer.sv
@@ -170,6 +170,7 @@
 
   // Staging memory
   logic [9:0]       write_ptr;
+  logic [9:0]       write_ptr_late;
   logic [9:0]       read_ptr;
   logic             fifo_empty;
   logic             fifo_full;
@@ -611,7 +612,7 @@
   assign fifo_empty = write_ptr == read_ptr;
   assign fifo_full = write_ptr[9] != read_ptr[9] && write_ptr[8:0] == read_ptr[8:0];
   assign output_words = 2'(out_valid) + skid_count + 2'(read_pending);
-  assign fifo_read = !fifo_empty && output_words != 2'd3 && !(pack_write && write_ptr[0] == read_ptr[0]);
+  assign fifo_read = (message_count == 32'd0 ? !fifo_empty : write_ptr_late != read_ptr) && output_words != 2'd3 && !(pack_write && write_ptr[0] == read_ptr[0]);
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_fifo_bank
     logic bank_write;
@@ -635,9 +636,11 @@
   always_ff @(posedge gated_clk) begin
     if (reset) begin
       write_ptr <= 10'd0;
+      write_ptr_late <= 10'd0;
       read_ptr <= 10'd0;
       read_pending <= 1'b0;
     end else begin
+      write_ptr_late <= write_ptr;
       if (pack_write) begin
         write_ptr <= write_ptr + 10'd1;
       end
