Revision 2: testbench runs of GLYPH_CONTROL, ID 0x4343_4502

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,32 +1,40 @@
 Testbench
 =========
 
-``cce_slice_tb`` drives one ``cce_slice`` with its default parameters. It
-sends the pixels of a test case from ``tests/cases``, compares every beat of
-the encoded stream with the case's expected output, and checks the stream,
+``cce_slice_tb`` drives one ``cce_slice`` of revision 2 with its default
+parameters. It sends the pixels of a test case from ``tests/cases``, or from
+``tests/cases/rev2`` in the runs of the revision, compares every beat of the
+encoded stream with the case's expected output, and checks the stream,
 register and reset rules of ``doc/interface.rst`` at every clock edge. It was
 written from that specification alone. Each run ends with ``BENCH PASS`` as
 its last line, or prints ``BENCH FAIL:`` with the first mismatch and calls
 ``$error``.
 
+This copy of the released testbench is made by ``make rev2-sources`` in
+``build/cce_slice_rev2/src/tb``, from ``eco/rev2/tb.patch``. It expects
+``ID`` 0x4343_4502 and ``GLYPH_CONTROL`` at 0x01C, so the unmapped addresses
+of the axil run start at 0x020. The released runs read the same cases as
+before.
+
 Running
 -------
 
-``tb/run.sh`` builds the bench once in Verilator and runs every run, or the
+``run.sh`` builds the bench once in Verilator and runs every run, or the
 runs that you name. Give ``simulator`` as the first argument to run them in
-the simulator instead, where each run compiles on its own.
+the simulator instead, where each run compiles on its own. Start it from the
+repository root, where the file lists and the cases are named from.
 
 .. code-block:: sh
 
-   tb/run.sh                      # every run in Verilator
-   tb/run.sh verilator axil lap   # two runs
-   tb/run.sh simulator            # every run in the simulator
+   make rev2-bench                                             # every run in Verilator
+   bash build/cce_slice_rev2/src/tb/run.sh verilator glyph_control
+   bash build/cce_slice_rev2/src/tb/run.sh simulator            # every run in the simulator
 
 The script prints one line a run with the verdict and the time, and exits
 non-zero if any run failed. A run passes only if it exits cleanly and its
 last line is ``BENCH PASS``. Logs and build products go to
-``build/tb/verilator`` or ``build/tb/simulator`` unless ``BENCH_BUILD``
-names another folder.
+``build/cce_slice_rev2/tb/verilator`` or ``build/cce_slice_rev2/tb/simulator``
+unless ``BENCH_BUILD`` names another folder.
 
 The simulator's command line is kept with the other tool commands in
 ``tools/simulate.sh``, which is called as ``simulate.sh FILE_LIST TOP SEED
@@ -45,10 +53,10 @@
      - 4
      - Verilator build threads
    * - ``RTL_FILES``
-     - ``rtl/files.f``
+     - ``build/cce_slice_rev2/src/rtl/files.f``
      - file list of the design
    * - ``BENCH_BUILD``
-     - ``build/tb``
+     - ``build/cce_slice_rev2/tb``
      - folder of the logs and build products, for example of a run on a
        patched copy of the RTL
    * - ``PLUSARGS``
@@ -77,7 +85,10 @@
      - ``core_clk`` period in ns
    * - ``+cases=DIR``
      - ``tests/cases``
-     - folder of the case files
+     - folder of the case files of the released runs
+   * - ``+rev2_cases=DIR``
+     - ``tests/cases/rev2``
+     - folder of the case files of the revision's runs
    * - ``+cycle_limit=N``
      - 50,000,000
      - core cycles after which the run fails
@@ -190,24 +201,59 @@
      - ``cache_reset``
      - Sends tiles 0 and 1 (two messages, one glyph hit) after every core
        reset and holds tile 2. Then reads ``CONTROL``, ``STATUS``,
-       ``MESSAGE_COUNT`` and ``GLYPH_HIT_COUNT`` and writes 1 to ``CONTROL``
-       and ``STATUS``, each against a core reset of 8 cycles. The fall comes
-       a quarter or three quarters into a ``core_clk`` cycle, in the high or
-       the low phase of ``axil_aclk``. For each of these four falls the
-       transfer is presented at the last two ``axil_aclk`` edges before it,
-       at each edge up to the divider's stop, at the first edge after the
-       release and at the next one (120 transfers). Before a read of
-       ``CONTROL`` the bench requests a cache reset, so that ``CONTROL``
-       reads 1. Each transfer must be taken exactly once, at the edge where
-       it is presented if that comes before the fall, else at the first
-       edge that sees the core released. A write must not be performed in
-       the reset. A read answered before the fall returns the value before
-       the reset, one answered after the release the reset value, and one
-       answered in the reset either of them. After a write of ``CONTROL``
-       that was performed after the release, ``CONTROL`` must read 1, since
-       the cache reset waits for the index clear. After any other write
-       the register reads 0. The run also checks that each transfer met the
-       fall where it was meant to.
+       ``MESSAGE_COUNT``, ``GLYPH_HIT_COUNT`` and ``GLYPH_CONTROL`` and
+       writes 1 to ``CONTROL``, ``STATUS`` and ``GLYPH_CONTROL``, each
+       against a core reset of 8 cycles. The fall comes a quarter or three
+       quarters into a ``core_clk`` cycle, in the high or the low phase of
+       ``axil_aclk``. For each of these four falls the transfer is
+       presented at the last two ``axil_aclk`` edges before it, at each edge
+       up to the divider's stop, at the first edge after the release and at
+       the next one (160 transfers). Before a read of ``CONTROL`` the bench
+       requests a cache reset, so that ``CONTROL`` reads 1, and before a
+       read of ``GLYPH_CONTROL`` it sets ``GLYPH_OFF``. Each transfer must
+       be taken exactly once, at the edge where it is presented if that
+       comes before the fall, else at the first edge that sees the core
+       released. A write must not be performed in the reset. A read
+       answered before the fall returns the value before the reset, one
+       answered after the release the reset value, and one answered in the
+       reset either of them. After a write of ``CONTROL`` or
+       ``GLYPH_CONTROL`` that was performed after the release, the register
+       must read 1 (the cache reset waits for the index clear, and
+       ``GLYPH_OFF`` is set). After any other write the register reads 0.
+       The bench then clears ``GLYPH_OFF`` before the first tile is taken,
+       since the case expects glyph caching on. The run also checks that
+       each transfer met the fall where it was meant to.
+   * - glyph_control
+     - ``+test=glyph_control +seed=6``
+     - ``glyph_control``, ``glyph_restart``
+     - Reads ``ID``, ``GLYPH_CONTROL`` (OKAY) and 0x020 (SLVERR), and writes
+       0x020 and ``GLYPH_CONTROL`` without effect (bit 0 clear, no
+       ``wstrb[0]``) in traffic. Sets ``GLYPH_OFF`` while tile 10 is in the
+       slice, through address 0x01F, with a read accepted at the write edge
+       that must return 0, and clears it with the slice idle after tile 18,
+       with such a read returning 1. Then six writes are placed against a
+       held tile so that bvalid rises at its first-pixel edge, one edge
+       before it or one edge after it, in both directions (tiles 28 to 36).
+       Tiles 29, 32, 34 and 37 follow at full rate, so that the tile before
+       each keeps the old value while the next takes the new one. After 512
+       idle cycles it sets ``GLYPH_OFF``, requests a cache reset, reads
+       ``GLYPH_CONTROL`` as 1 afterwards and clears it during tile 41.
+       ``CONTROL`` must read 0 after that write. It sets ``GLYPH_OFF``
+       again, pulls ``axil_aresetn`` low alone during tile 44, reads
+       ``GLYPH_CONTROL`` as 1 from the first cycle after the release, and
+       cuts tile 48 and message 47 with a core reset. ``GLYPH_CONTROL`` read
+       from the first cycle after that release must be 0, and
+       ``glyph_restart`` follows.
+   * - glyph_workload
+     - ``+test=glyph_workload``
+     - ``glyph_workload``
+     - Full rate into an always ready sink, as workload, with 35 tiles with
+       ``GLYPH_OFF`` at 0 and the same 35 with it at 1. The write is made
+       while the last tile of the first half arrives. Prints the figures
+       ``tile_latency_cycles`` (both halves), ``glyph_on_tile_latency_cycles``
+       and ``glyph_off_tile_latency_cycles``, and the time window of each half
+       (``glyph_on_from_ns``, ``glyph_on_to_ns``, ``glyph_off_from_ns``,
+       ``glyph_off_to_ns``) for the power check.
 
 Checks
 ------
@@ -271,7 +317,7 @@
      - none
 
 The register values are checked where the run reads them: ``ID`` is
-0x4343_4501, ``CONFIG`` is 0x0000_2006 (six engines, band height 32, other
+0x4343_4502, ``CONFIG`` is 0x0000_2006 (six engines, band height 32, other
 bits 0), unmapped addresses answer SLVERR with data 0, and address bits
 [1:0] are ignored. A counter read in traffic must lie between the messages
 taken four cycles before the read address was taken and those taken by the
@@ -279,6 +325,11 @@
 window, ``STATUS.IDLE`` must read 0. ``STATUS.FRAMING_ERROR`` must read 1
 once the message of a tile with a ``tlast`` fault has been sent.
 
+In glyph_control the bench also checks that every write met its tile as
+planned: the edge where bvalid rose against the edge that took the tile's
+first pixel, with the slice busy or idle as the run intends. In
+glyph_workload it checks that the write fell between the halves.
+
 The bench also checks the case files against each other as it loads them:
 tile boundaries, ``tlast`` on the expected beats, and descriptor beats that
 match the tile's ``tuser``.
diff -ruN a/tb/cce_slice_tb.sv b/tb/cce_slice_tb.sv
--- a/tb/cce_slice_tb.sv
+++ b/tb/cce_slice_tb.sv
@@ -1,4 +1,4 @@
-// Top-level testbench of cce_slice
+// Top-level testbench of cce_slice, revision 2
 `timescale 1ns/1ps
 
 module cce_slice_tb #(
@@ -19,7 +19,9 @@
   localparam logic [11:0] REG_MESSAGE_COUNT = 12'h010;
   localparam logic [11:0] REG_GLYPH_HIT_COUNT = 12'h014;
   localparam logic [11:0] REG_SCRATCH = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h4343_4501;
+  localparam logic [11:0] REG_GLYPH_CONTROL = 12'h01C;
+  localparam logic [11:0] REG_FIRST_UNMAPPED = 12'h020;
+  localparam logic [31:0] ID_VALUE = 32'h4343_4502;
   localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'd32, 4'h0, 4'(NUM_BAR_ENGINES)};
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;
   localparam logic [31:0] STATUS_FRAMING_ERROR = 32'h0000_0001;
@@ -126,6 +128,7 @@
   // Run options
   string test_name = "workload";
   string case_dir = "tests/cases";
+  string revision_case_dir = "tests/cases/rev2";
   int seed = 1;
   real period_ns = 0.9376;
   int cycle_limit = 50_000_000;
@@ -241,7 +244,7 @@
     return int'(tile_mem[case_tile_base[case_index] + tile][31:0]);
   endfunction
 
-  task automatic load_case(input string name, output int index);
+  task automatic load_case(input string name, output int index, input string folder = "");
     string path;
     int count;
     int pixel_sum;
@@ -258,9 +261,12 @@
     end
     index = cases_loaded;
     case_names[index] = name;
+    if (folder == "") begin
+      folder = case_dir;
+    end
 
     // Read the pixel beats
-    path = {case_dir, "/", name, ".pix.hex"};
+    path = {folder, "/", name, ".pix.hex"};
     pix_mem[pix_used] = '1;
     $readmemh(path, pix_mem, pix_used);
     if (pix_mem[pix_used] === '1 || $isunknown(pix_mem[pix_used])) begin
@@ -275,7 +281,7 @@
     pix_used = pix_used + 1 + count;
 
     // Read the expected beats
-    path = {case_dir, "/", name, ".enc.hex"};
+    path = {folder, "/", name, ".enc.hex"};
     enc_mem[enc_used] = '1;
     $readmemh(path, enc_mem, enc_used);
     if (enc_mem[enc_used] === '1 || $isunknown(enc_mem[enc_used])) begin
@@ -290,7 +296,7 @@
     enc_used = enc_used + 1 + count;
 
     // Read the tile table
-    path = {case_dir, "/", name, ".tile.hex"};
+    path = {folder, "/", name, ".tile.hex"};
     tile_mem[tile_used] = '1;
     $readmemh(path, tile_mem, tile_used);
     if (tile_mem[tile_used] === '1 || $isunknown(tile_mem[tile_used])) begin
@@ -369,6 +375,7 @@
   int pix_tile = 0;
   bit pix_in_tile = 1'b0;
   int pix_hold_tile = -1;
+  realtime pix_release_time = -1.0;
   int pix_gap_percent = 0;
   int pix_gap_max = 1;
   int pix_gap_left = 0;
@@ -397,6 +404,8 @@
   int message_done_cycle [TILE_DEPTH];
   bit message_glyph_hit [TILE_DEPTH];
   int message_latency [TILE_DEPTH];
+  realtime tile_start_time [TILE_DEPTH];
+  realtime message_done_time [TILE_DEPTH];
 
   int latency_max = -1;
   int latency_max_tile = -1;
@@ -517,6 +526,7 @@
     count = tile_pixels(pix_case, pix_tile);
     if (pix_line == first) begin
       tile_start_cycle[tiles_started] = cycle;
+      tile_start_time[tiles_started] = $realtime;
       tiles_started++;
       pix_in_tile = 1'b1;
     end
@@ -565,6 +575,7 @@
         latency_max_tile = out_tile;
       end
       message_done_cycle[messages_done] = cycle;
+      message_done_time[messages_done] = $realtime;
       message_latency[messages_done] = latency;
       message_glyph_hit[messages_done] = tile_glyph_hit[case_tile_base[out_case] + out_tile];
       if (message_glyph_hit[messages_done]) begin
@@ -709,7 +720,8 @@
       return;
     end
     if (!core_low_next && pix_case >= 0 && pix_line < case_pix_lines[pix_case]) begin
-      if (pix_line == tile_first_pixel(pix_case, pix_tile) && pix_tile == pix_hold_tile) begin
+      if (pix_line == tile_first_pixel(pix_case, pix_tile) && pix_tile == pix_hold_tile
+          && !(pix_release_time >= 0.0 && $realtime >= pix_release_time - period_ns / 4.0)) begin
         present = 1'b0;
       end else if (core_releasing || pix_gap_left == 0) begin
         present = 1'b1;
@@ -836,6 +848,9 @@
   logic [1:0] monitor_bresp;
   logic [31:0] monitor_rdata;
   logic [1:0] monitor_rresp;
+  bit monitor_bvalid_high = 1'b0;
+  realtime previous_axil_edge_time = -1.0;
+  realtime bvalid_rise_time = -1.0;
 
   always @(posedge axil_aclk) begin : axil_monitor
     bit core_held;
@@ -864,6 +879,7 @@
       monitor_ar_ready_seen = 1'b0;
       monitor_b_stalled = 1'b0;
       monitor_r_stalled = 1'b0;
+      monitor_bvalid_high = 1'b0;
     end else begin
       axil_edges <= axil_edges + 1;
       if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
@@ -949,7 +965,14 @@
       monitor_r_stalled = s_axil_rvalid && !s_axil_rready;
       monitor_rdata = s_axil_rdata;
       monitor_rresp = s_axil_rresp;
+
+      // Keep the edge where bvalid rose, the one before the first edge that samples it high
+      if (s_axil_bvalid === 1'b1 && !monitor_bvalid_high) begin
+        bvalid_rise_time = previous_axil_edge_time;
+      end
+      monitor_bvalid_high = s_axil_bvalid === 1'b1;
     end
+    previous_axil_edge_time = $realtime;
   end
 
   // Clock phase watch
@@ -1432,11 +1455,11 @@
   endtask
 
   task automatic check_unmapped();
-    logic [11:0] addresses [5] = '{12'h01C, 12'h020, 12'h118, 12'h7FC, 12'hFFF};
+    logic [11:0] addresses [5] = '{12'h020, 12'h024, 12'h118, 12'h7FC, 12'hFFF};
     foreach (addresses[i]) begin
       check_read(addresses[i], 32'h0, RESP_SLVERR, "an unmapped address");
     end
-    check_write(12'h01C, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "an unmapped address");
+    check_write(12'h020, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "an unmapped address");
     check_write(12'h118, ~scratch_model, 4'hF, RESP_SLVERR, "an unmapped address");
     check_write(12'h818, ~scratch_model, 4'hF, RESP_SLVERR, "an unmapped address");
     check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH");
@@ -1985,8 +2008,8 @@
     PRESENTED_AFTER
   } port_place_t;
 
-  logic [11:0] port_reads [$] = '{REG_CONTROL, REG_STATUS, REG_MESSAGE_COUNT, REG_GLYPH_HIT_COUNT};
-  logic [11:0] port_writes [$] = '{REG_CONTROL, REG_STATUS};
+  logic [11:0] port_reads [$] = '{REG_CONTROL, REG_STATUS, REG_MESSAGE_COUNT, REG_GLYPH_HIT_COUNT, REG_GLYPH_CONTROL};
+  logic [11:0] port_writes [$] = '{REG_CONTROL, REG_STATUS, REG_GLYPH_CONTROL};
   int port_trials = 0;
   int port_places_seen [4] = '{0, 0, 0, 0};
 
@@ -1996,6 +2019,7 @@
       REG_STATUS: return "STATUS";
       REG_MESSAGE_COUNT: return "MESSAGE_COUNT";
       REG_GLYPH_HIT_COUNT: return "GLYPH_HIT_COUNT";
+      REG_GLYPH_CONTROL: return "GLYPH_CONTROL";
       default: return $sformatf("register %h", address);
     endcase
   endfunction
@@ -2007,6 +2031,7 @@
       REG_STATUS: return STATUS_IDLE;
       REG_MESSAGE_COUNT: return PORT_MESSAGES_BEFORE;
       REG_GLYPH_HIT_COUNT: return PORT_GLYPH_HITS_BEFORE;
+      REG_GLYPH_CONTROL: return 32'h1;
       default: return 32'h0;
     endcase
   endfunction
@@ -2015,6 +2040,7 @@
   function automatic logic [31:0] port_value_written(input logic [11:0] address);
     case (address)
       REG_CONTROL: return 32'h1;
+      REG_GLYPH_CONTROL: return 32'h1;
       default: return 32'h0;
     endcase
   endfunction
@@ -2023,6 +2049,7 @@
   task automatic port_prepare(input logic [11:0] address);
     case (address)
       REG_CONTROL: check_write(REG_CONTROL, 32'h1, 4'h1, RESP_OKAY, "CONTROL.CACHE_RESET before a core reset");
+      REG_GLYPH_CONTROL: check_write(REG_GLYPH_CONTROL, 32'h1, 4'h1, RESP_OKAY, "GLYPH_OFF before a core reset");
       default: ;
     endcase
   endtask
@@ -2192,6 +2219,14 @@
       end
       check_read(address, answered_time < core_fall_time ? 32'h0 : port_value_written(address), RESP_OKAY,
                  {port_register_name(address), " after a ", what});
+
+      // Clear GLYPH_OFF again before the first tile, whose expected message has glyph caching on
+      if (address == REG_GLYPH_CONTROL) begin
+        check_write(REG_GLYPH_CONTROL, 32'h0, 4'h1, RESP_OKAY, "GLYPH_CONTROL back to 0");
+        if (tiles_started != 0) begin
+          bench_fail($sformatf("%s: GLYPH_OFF was cleared after the first tile started", what));
+        end
+      end
       $display("cycle %0d: %s taken at %0.3f ns, performed at %0.3f ns, reset from %0.3f ns to %0.3f ns", cycle, what,
                taken_time, answered_time, core_fall_time, released_time);
       return;
@@ -2238,11 +2273,313 @@
              port_places_seen[PRESENTED_AT_RELEASE], port_places_seen[PRESENTED_AFTER]);
   endtask
 
+  // Revision 2: GLYPH_CONTROL
+  localparam int CONTROL_TILES = 50;
+  localparam int RESTART_TILES = 4;
+
+  task automatic hold_tile(input int tile);
+    pix_hold_tile = tile;
+    pix_release_time = -1.0;
+  endtask
+
+  task automatic wait_tiles_started(input int count);
+    @(negedge core_clk);
+    while (tiles_started < count) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  task automatic wait_messages_done(input int count);
+    @(negedge core_clk);
+    while (messages_done < count) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  task automatic check_glyph_control(input bit expected, input string what);
+    check_read(REG_GLYPH_CONTROL, {31'h0, expected}, RESP_OKAY, {"GLYPH_CONTROL ", what});
+  endtask
+
+  // Write GLYPH_OFF with a read of GLYPH_CONTROL accepted at the write edge, which must return the old value
+  task automatic write_glyph_with_read(input logic [11:0] address, input bit value, input bit old_value,
+                                       output realtime rise);
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_lost;
+    bit read_lost;
+    int write_edge;
+    fork
+      axil_write(address, {31'h0, value}, 4'h1, 0, 0, write_response, write_lost);
+      begin
+        @(posedge axil_aclk);
+        axil_read(REG_GLYPH_CONTROL, 0, 1'b0, data, read_response, read_lost);
+      end
+    join
+    rise = bvalid_rise_time;
+    write_edge = (last_aw_accept_edge > last_w_accept_edge ? last_aw_accept_edge : last_w_accept_edge) + 1;
+    if (write_lost || write_response !== RESP_OKAY) begin
+      bench_fail($sformatf("write of GLYPH_CONTROL at %h: response %0d%s", address, write_response,
+                           text_if(write_lost, " (lost)")));
+    end
+    if (last_ar_accept_edge != write_edge) begin
+      bench_fail($sformatf("GLYPH_CONTROL read accepted at axil edge %0d, the write was performed at %0d",
+                           last_ar_accept_edge, write_edge));
+    end
+    if (read_lost || read_response !== RESP_OKAY || data !== {31'h0, old_value}) begin
+      bench_fail($sformatf("read of GLYPH_CONTROL at the edge of a write of %0d: read %h response %0d, expected the old value %0d",
+                           value, data, read_response, old_value));
+    end
+    $display("cycle %0d: GLYPH_OFF written to %0d at %h, bvalid rose at %0.3f ns, the read at the write edge returned %0d",
+             cycle, value, address, rise, data);
+    check_glyph_control(value, "after the write edge");
+  endtask
+
+  // Write GLYPH_OFF so that the held tile's first pixel is taken `offset` core edges after the edge where bvalid
+  // rises, then hold the next tile
+  task automatic write_glyph_aligned(input bit value, input int offset, input int tile, input int next_hold);
+    logic [1:0] response;
+    bit lost;
+    realtime period;
+    realtime edges;
+
+    // Start from an idle slice, so that the pixel port takes the first pixel at once
+    wait_messages_done(tile);
+    wait_cycles(32);
+    if (tiles_started != tile || pix_hold_tile != tile) begin
+      bench_fail($sformatf("tile %0d is not held for an aligned write, %0d tiles started", tile, tiles_started));
+    end
+    period = core_period > 0.0 ? core_period : period_ns;
+
+    // The write drives AW and W at a falling edge of axil_aclk. The slave takes them at the next rising edge,
+    // 1.5 core cycles later, and raises bvalid two core cycles after that.
+    fork
+      axil_write(REG_GLYPH_CONTROL, {31'h0, value}, 4'h1, 0, 0, response, lost);
+      begin
+        @(posedge axil_aclk);
+        @(negedge axil_aclk);
+        pix_release_time = $realtime + (2.5 + offset) * period;
+      end
+    join
+    wait_tiles_started(tile + 1);
+    hold_tile(next_hold);
+
+    // Check that the edges met as planned
+    if (lost || response !== RESP_OKAY) begin
+      bench_fail($sformatf("aligned write of GLYPH_CONTROL: response %0d%s", response, text_if(lost, " (lost)")));
+    end
+    edges = (tile_start_time[tile] - bvalid_rise_time) / period;
+    if (edges < offset - 0.25 || edges > offset + 0.25) begin
+      bench_fail($sformatf("tile %0d: first pixel taken at %0.3f ns and bvalid rose at %0.3f ns, %0.2f core edges apart instead of %0d",
+                           tile, tile_start_time[tile], bvalid_rise_time, edges, offset));
+    end
+    $display("cycle %0d: GLYPH_OFF written to %0d, first pixel of tile %0d taken %0d edges after bvalid rose", cycle,
+             value, tile, offset);
+  endtask
+
+  task automatic run_glyph_control();
+    int control;
+    int restart;
+    int first_pixel;
+    int first_beat;
+    int polls;
+    realtime rise;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit lost;
+
+    load_case("glyph_control", control, revision_case_dir);
+    load_case("glyph_restart", restart, revision_case_dir);
+    if (case_tiles[control] != CONTROL_TILES || case_tiles[restart] != RESTART_TILES) begin
+      bench_fail("glyph_control or glyph_restart does not hold the tiles that this run expects");
+    end
+    hold_tile(11);
+    restart_case = control;
+    out_ready_percent = 100;
+    wait_resets_released();
+
+    // Registers of the revision in traffic
+    check_read(REG_ID, ID_VALUE, RESP_OKAY, "ID");
+    check_glyph_control(1'b0, "after the power-on reset");
+    check_read(REG_FIRST_UNMAPPED, 32'h0, RESP_SLVERR, "the first unmapped address");
+    check_write(REG_FIRST_UNMAPPED, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "the first unmapped address");
+    check_write(REG_GLYPH_CONTROL, 32'hFFFF_FFFE, 4'hF, RESP_OKAY, "GLYPH_CONTROL with bit 0 clear");
+    check_write(REG_GLYPH_CONTROL, 32'h0000_0001, 4'hE, RESP_OKAY, "GLYPH_CONTROL without wstrb[0]");
+    check_glyph_control(1'b0, "after writes without effect");
+    check_read(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL");
+
+    // Set GLYPH_OFF while tile 10 is in the slice
+    wait_tiles_started(11);
+    write_glyph_with_read(REG_GLYPH_CONTROL | 12'h003, 1'b1, 1'b0, rise);
+    if (rise < tile_start_time[10] || tiles_started != 11 || (messages_done > 10 && message_done_time[10] <= rise)) begin
+      bench_fail($sformatf("GLYPH_OFF was not set with tile 10 in the slice, bvalid rose at %0.3f ns", rise));
+    end
+    hold_tile(19);
+
+    // Clear it with the slice idle, after the tiles sent with it
+    wait_messages_done(19);
+    wait_cycles(64);
+    check_read(REG_GLYPH_HIT_COUNT, 32'(glyph_hits_done), RESP_OKAY, "GLYPH_HIT_COUNT after the tiles with GLYPH_OFF");
+    check_glyph_control(1'b1, "before it is cleared");
+    write_glyph_with_read(REG_GLYPH_CONTROL, 1'b0, 1'b1, rise);
+    hold_tile(28);
+
+    // Writes whose bvalid edge is a first-pixel edge, one edge before it and one after it
+    write_glyph_aligned(1'b1, 0, 28, 30);
+    write_glyph_aligned(1'b0, 1, 30, 31);
+    write_glyph_aligned(1'b1, -1, 31, 33);
+    write_glyph_aligned(1'b0, 0, 33, 35);
+    write_glyph_aligned(1'b1, 1, 35, 36);
+    write_glyph_aligned(1'b0, -1, 36, 38);
+
+    // Set it while the slice idles with its clock gates closed
+    wait_messages_done(38);
+    wait_cycles(512);
+    check_read(REG_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS with the slice idle");
+    check_write(REG_GLYPH_CONTROL, 32'h0000_0001, 4'h1, RESP_OKAY, "GLYPH_CONTROL with the slice idle");
+    check_glyph_control(1'b1, "set with the slice idle");
+    wait_cycles(256);
+    hold_tile(40);
+
+    // Request a cache reset with GLYPH_OFF set
+    wait_messages_done(40);
+    check_write(REG_CONTROL, 32'h0000_0001, 4'h1, RESP_OKAY, "CONTROL.CACHE_RESET with GLYPH_OFF set");
+    polls = 0;
+    data = 32'h1;
+    while (data[0] === 1'b1) begin
+      read_register(REG_CONTROL, data);
+      polls++;
+      if (polls > 5000) begin
+        bench_fail("CONTROL.CACHE_RESET never returned to 0");
+      end
+    end
+    check_glyph_control(1'b1, "after the cache reset");
+    hold_tile(42);
+
+    // Clear it during tile 41, which must not request a cache reset
+    wait_tiles_started(42);
+    check_write(REG_GLYPH_CONTROL, 32'h0000_0000, 4'h1, RESP_OKAY, "GLYPH_CONTROL during tile 41");
+    if (bvalid_rise_time < tile_start_time[41] || tiles_started != 42) begin
+      bench_fail($sformatf("GLYPH_OFF was not cleared between tiles 41 and 42, bvalid rose at %0.3f ns", bvalid_rise_time));
+    end
+    check_read(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL after a GLYPH_CONTROL write");
+    hold_tile(44);
+
+    // Set it with the slice idle, then reset the register port alone during tile 44
+    wait_messages_done(44);
+    wait_cycles(32);
+    check_read(REG_MESSAGE_COUNT, 32'd44, RESP_OKAY, "MESSAGE_COUNT");
+    check_read(REG_GLYPH_HIT_COUNT, 32'(glyph_hits_done), RESP_OKAY, "GLYPH_HIT_COUNT");
+    check_write(REG_GLYPH_CONTROL, 32'h0000_0001, 4'h1, RESP_OKAY, "GLYPH_CONTROL before the register port reset");
+    hold_tile(-1);
+    wait_tiles_started(45);
+    wait_cycles(100);
+    if (!pix_in_tile || pix_tile != 44) begin
+      bench_fail("the register port reset did not fall in tile 44");
+    end
+    request_reset(0, AXIL_RESET_CYCLES);
+    check_glyph_control(1'b1, "in the first cycle after the register port reset");
+    scratch_model = 32'h0;
+    check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH after the register port reset");
+
+    // Core reset with GLYPH_OFF set, in a tile and a message
+    @(negedge core_clk);
+    forever begin
+      if (pix_case != control) begin
+        bench_fail("glyph_control ended before a point in the middle of a tile and a message");
+      end
+      first_pixel = tile_first_pixel(pix_case, pix_tile);
+      first_beat = out_tile < case_tiles[out_case] ? tile_first_beat(out_case, out_tile) : 0;
+      if (messages_done >= 47 && pix_in_tile && pix_line + 3 < first_pixel + tile_pixels(pix_case, pix_tile)
+          && out_tile < case_tiles[out_case] && out_line > first_beat
+          && out_line + 3 < first_beat + tile_beats(out_case, out_tile)) begin
+        break;
+      end
+      @(negedge core_clk);
+    end
+    restart_case = restart;
+    core_reset_request = CORE_RESET_CYCLES;
+    @(negedge core_clk);
+    if (!reset_hit_tile || !reset_hit_message) begin
+      bench_fail("the core reset did not land in the middle of a tile and a message");
+    end
+
+    // Read GLYPH_CONTROL from the first cycle after the release
+    axil_read(REG_GLYPH_CONTROL, 0, 1'b1, data, response, lost);
+    if (lost || response !== RESP_OKAY || data !== 32'h0) begin
+      bench_fail($sformatf("first GLYPH_CONTROL read after the core reset gave %h response %0d%s", data, response,
+                           text_if(lost, " (lost)")));
+    end
+    $display("cycle %0d: GLYPH_CONTROL read 0 from cycle %0d, %0d cycles after the core reset's release", cycle,
+             last_ar_accept_cycle, last_ar_accept_cycle - core_release_cycle);
+    wait_case_done(restart);
+    expect_idle_stream(300);
+    check_read(REG_MESSAGE_COUNT, RESTART_TILES, RESP_OKAY, "MESSAGE_COUNT");
+    check_read(REG_GLYPH_HIT_COUNT, case_glyph_hits[restart], RESP_OKAY, "GLYPH_HIT_COUNT");
+    check_glyph_control(1'b0, "at the end");
+  endtask
+
+  task automatic run_glyph_workload();
+    int index;
+    int half;
+    int latency_on;
+    int latency_off;
+    int glyph_latency [2];
+    int half_index;
+    realtime rise;
+    load_case("glyph_workload", index, revision_case_dir);
+    half = case_tiles[index] / 2;
+    hold_tile(half);
+    restart_case = index;
+    wait_resets_released();
+
+    // Set GLYPH_OFF once the last tile of the first half has started
+    wait_tiles_started(half);
+    check_write(REG_GLYPH_CONTROL, 32'h0000_0001, 4'h1, RESP_OKAY, "GLYPH_CONTROL between the halves");
+    rise = bvalid_rise_time;
+    hold_tile(-1);
+    wait_case_done(index);
+    expect_idle_stream(300);
+    if (rise < tile_start_time[half - 1] || rise >= tile_start_time[half]) begin
+      bench_fail($sformatf("GLYPH_OFF was not set between tiles %0d and %0d", half - 1, half));
+    end
+
+    // Latency of each half
+    latency_on = 0;
+    latency_off = 0;
+    glyph_latency = '{0, 0};
+    for (int tile = 0; tile < case_tiles[index]; tile++) begin
+      half_index = tile < half ? 0 : 1;
+      if (tile_pixels(index, tile) <= 1024 && message_latency[tile] > glyph_latency[half_index]) begin
+        glyph_latency[half_index] = message_latency[tile];
+      end
+      if (tile < half && message_latency[tile] > latency_on) begin
+        latency_on = message_latency[tile];
+      end
+      if (tile >= half && message_latency[tile] > latency_off) begin
+        latency_off = message_latency[tile];
+      end
+    end
+    $display("GLYPH_OFF set at %0.3f ns, %0d cycles between the halves' pixels", rise,
+             tile_start_cycle[half] - tile_receive_cycle[half - 1]);
+    $display("largest tile latency %0d cycles with GLYPH_OFF at 0, %0d with it at 1", latency_on, latency_off);
+    $display("largest latency of a tile of at most 1,024 pixels %0d cycles with GLYPH_OFF at 0, %0d with it at 1",
+             glyph_latency[0], glyph_latency[1]);
+    $display("FIGURE tile_latency_cycles %0d", latency_max);
+    $display("FIGURE glyph_on_tile_latency_cycles %0d", latency_on);
+    $display("FIGURE glyph_off_tile_latency_cycles %0d", latency_off);
+    $display("FIGURE glyph_on_from_ns %0.3f", tile_start_time[0]);
+    $display("FIGURE glyph_on_to_ns %0.3f", tile_start_time[half]);
+    $display("FIGURE glyph_off_from_ns %0.3f", tile_start_time[half]);
+    $display("FIGURE glyph_off_to_ns %0.3f", message_done_time[case_tiles[index] - 1]);
+  endtask
+
   // Sequencer
   initial begin : sequencer
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", case_dir));
+    void'($value$plusargs("rev2_cases=%s", revision_case_dir));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("cycle_limit=%d", cycle_limit));
     core_random_state = 32'h9E37_79B9 ^ 32'(seed);
@@ -2257,6 +2594,8 @@
       "reset_axil": run_reset_axil();
       "reset_both": run_reset(1'b1);
       "reset_port": run_reset_port();
+      "glyph_control": run_glyph_control();
+      "glyph_workload": run_glyph_workload();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%0d tiles sent, %0d messages checked, %0d core resets, %0d register port resets, %0d cycles", total_tiles_sent,
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,7 +1,13 @@
 #!/usr/bin/env bash
-# Testbench runs of cce_slice
+# Testbench runs of cce_slice, revision 2
 set -u
-cd "$(dirname "$0")/.."
+
+# Run from the repository root, since the file lists and the cases are named from there
+bench=$(dirname "$0")
+if [ ! -d tests/cases/rev2 ]; then
+  echo "run $0 from the repository root"
+  exit 1
+fi
 
 simulator=verilator
 if [ "${1:-}" = verilator ] || [ "${1:-}" = simulator ]; then
@@ -23,6 +29,8 @@
   "reset_both=+test=reset_both +seed=5"
   "latency=+test=latency"
   "reset_port=+test=reset_port +seed=7"
+  "glyph_control=+test=glyph_control +seed=6"
+  "glyph_workload=+test=glyph_workload"
 )
 
 # Check the names given
@@ -34,16 +42,16 @@
 done
 
 period="+period_ns=${PERIOD_NS:-0.9376}"
-build=${BENCH_BUILD:-build/tb}/$simulator
+build=${BENCH_BUILD:-build/cce_slice_rev2/tb}/$simulator
 threads=${THREADS:-4}
 mkdir -p "$build"
 
 # Collect the sources
 files=$build/files.f
 {
-  sed 's/#.*//' "${RTL_FILES:-rtl/files.f}" | grep -v '^[[:space:]]*$'
-  ls tb/models/*.sv
-  echo tb/cce_slice_tb.sv
+  sed 's/#.*//' "${RTL_FILES:-$bench/../rtl/files.f}" | grep -v '^[[:space:]]*$'
+  ls "$bench"/models/*.sv
+  echo "$bench/cce_slice_tb.sv"
 } > "$files"
 
 # Find the simulator's command, which takes FILE_LIST TOP SEED PLUSARG...
