deliberate test bug: the glyph index writes the entry of a miss one cycle
after its compare phase, with the same address and data. No lookup comes
in that cycle, so the entry is in place before the next lookup reads the
set and no port shows the delay. Only the index access trace does.

--- a/build/cce_slice_mem256/src/rtl/cce_glyph_index.sv
+++ b/build/cce_slice_mem256/src/rtl/cce_glyph_index.sv
@@ -23,6 +23,7 @@
   logic              compare_q;
   logic [3:0]        read_bank_q;
   logic [3:0]        write_bank_q;
+  logic [3:0]        write_bank_late_q;
   logic [7:0]        row_addr_q;
   logic [30:0]       tag_q;
   logic [127:0]      row_q;
@@ -49,9 +50,9 @@
     logic [7:0] addr;
 
     assign read_hit = lookup_valid && lookup_set[9:8] == 2'(bank);
-    assign enable = clearing_q || read_hit || write_bank_q[bank];
-    assign write = clearing_q || write_bank_q[bank];
-    assign addr = clearing_q ? clear_addr_q : write_bank_q[bank] ? row_addr_q : lookup_set[7:0];
+    assign enable = clearing_q || read_hit || write_bank_late_q[bank];
+    assign write = clearing_q || write_bank_late_q[bank];
+    assign addr = clearing_q ? clear_addr_q : write_bank_late_q[bank] ? row_addr_q : lookup_set[7:0];
 
     cce_sram_256x128 u_sram (
       .clk         (clk),
@@ -114,6 +115,7 @@
       read_q <= 1'b0;
       compare_q <= 1'b0;
       write_bank_q <= 4'd0;
+      write_bank_late_q <= 4'd0;
       answer_valid <= 1'b0;
       counter_q <= 2'd0;
       clearing_q <= 1'b0;
@@ -123,6 +125,7 @@
       read_q <= lookup_valid;
       compare_q <= read_q;
       write_bank_q <= compare_q && !hit ? read_bank_q : 4'd0;
+      write_bank_late_q <= write_bank_q;
       answer_valid <= compare_q;
       if (clear_start) begin
         counter_q <= 2'd0;
