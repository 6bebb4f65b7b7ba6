Revision 3: testbench expects ID 0x4343_4503, models the memory clock gate and checks its edges

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,20 +1,92 @@
 Testbench
 =========
 
-``cce_slice_tb`` drives one ``cce_slice`` of revision 2 with its default
+``cce_slice_tb`` drives one ``cce_slice`` of revision 3 with its default
 parameters. It sends the pixels of a test case from ``tests/cases``, or from
-``tests/cases/rev2`` in the runs of the revision, compares every beat of the
+``tests/cases/rev2`` in the runs of revision 2, compares every beat of the
 encoded stream with the case's expected output, and checks the stream,
 register and reset rules of ``doc/interface.rst`` at every clock edge. It was
 written from that specification alone. Each run ends with ``BENCH PASS`` as
 its last line, or prints ``BENCH FAIL:`` with the first mismatch and calls
 ``$error``.
 
-This copy of the released testbench is made by ``make rev2-sources`` in
-``build/cce_slice_rev2/src/tb``, from ``eco/rev2/tb.patch``. It expects
-``ID`` 0x4343_4502 and ``GLYPH_CONTROL`` at 0x01C, so the unmapped addresses
-of the axil run start at 0x020. The released runs read the same cases as
-before.
+This copy of the released testbench is made by ``make rev3-sources`` in
+``build/cce_slice_rev3/src/tb``, from ``eco/rev2/tb.patch`` and then
+``eco/rev3/tb.patch``. Revision 3 keeps the function of revision 2 and
+changes only its clocking, so the runs and cases are those of revision 2
+(``GLYPH_CONTROL`` at 0x01C, unmapped addresses of the axil run from 0x020),
+and the bench expects ``ID`` 0x4343_4503.
+
+Each of the 18 memory wrappers of revision 3 has its own clock gate and
+asserts at every ``core_clk`` edge that its macro is not enabled in a cycle
+whose edge the gate holds back. The bench is built with assertions on, so
+every run checks every wrapper. In Verilator the first failure ends the run
+with a line that names the wrapper, and the simulator prints the same
+message at every failing edge and fails the run::
+
+   %Error: cce_sram_256x128.sv:36: Assertion failed in cce_slice_tb.dut.u_tile_buffer.g_buffer[0].g_bank[0].u_sram:
+   cce_slice_tb.dut.u_tile_buffer.g_buffer[0].g_bank[0].u_sram: memory enabled in a cycle whose clock edge the gate holds back
+
+Sign-off's bench check builds the same sources in Verilator without
+``--no-assert``, and Verilator keeps assertions on unless it is given that
+option, so the wrappers are checked there too.
+
+``cce_memory_gate_check.sv`` checks the gates themselves. It is bound into
+every ``ICGx8DC_ASAP7_75t_L`` cell, which only the memory gates use, and
+compares the macro clock pin (the wrapper's ``gated_clk``) with the gate's
+``clock_enable``. While ``scan_en`` is low, the pin must rise once in every
+cycle whose ``clock_enable`` was 1 at the rising edge of ``core_clk``, and
+never in a cycle whose ``clock_enable`` was 0. The check takes ``scan_en``
+from the testbench rather than from the cell's ``SE`` pin, so that a gate
+whose test pin is wired wrong is seen. The first cycle of a run is not
+judged, because the gate's latch has not yet been open for a whole low
+phase. A failure names the wrapper and ends the run::
+
+   BENCH FAIL: cce_slice_tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram: the macro clock rose
+   in the cycle before 1.8760 ns, whose clock_enable was low
+
+The check binds into the design, which sign-off's design rules do not allow
+in the bench that ``design_rev3.json`` names, so only ``run.sh`` compiles it.
+Sign-off's faults check runs it through ``run.sh`` on one planted fault.
+``make rev3-bench-planted-gate`` runs every run on a copy of the RTL with
+``eco/rev3/faults/memory_gate_test_pin_inverted.patch``, which inverts the
+test pin of one gate, and passes only when every run fails on that gate.
+
+Sign-off's own runs (bench, coverage, mutants and both netlists) check the
+macro clock pins instead. ``tb/macros`` holds models of ``fakeram_256x128``
+and ``fakeram_256x64`` that the sign-off files of revision 3 and of the
+designs built from it name as the macros' models. Each behaves as the model
+of the same name in ``tb/models`` and also fails the run when ``clk`` rises
+while ``ce_in`` and ``scan_en`` are both 0. In functional operation that is
+a rule of the design, because every memory gate takes an enable that implies
+its macro's ``ce_in``. The tile buffer, glyph index and bar index gates take
+the macro's enable itself, and the staging gates take it ANDed with the
+packer's clock enable. While ``scan_en`` is 1 the test pin holds every gate
+open, so the macro sees every edge and ignores those without ``ce_in``. The
+model reads ``scan_en`` from the package ``cce_macro_test``, which the bench
+drives from the ``scan_en`` it gives ``cce_slice``, rather than at the gate's
+test pin, so that a gate whose test pin is wired wrong still fails in
+functional operation. Each model file and the bench carry the package behind
+one guard, so a model also elaborates on its own, where ``scan_en`` reads 0
+and the check is on. A failure names the macro and ends the run::
+
+   BENCH FAIL: cce_slice_tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_macro: the macro clock
+   rose at 1.4070 ns while ce_in was low
+
+This check sees a gate that passes an edge too many. A gate that misses an
+edge is left to the wrappers' assertions in RTL runs and to the read data.
+The derivative's ``fakeram7_256x256`` model in ``tb/models`` carries the
+same check, and ``run.sh`` compiles it.
+
+``make rev3-bench-macros`` runs the bench with the models of ``tb/macros`` in
+place of the plain ones, every run or those that ``REV3_MACRO_RUNS`` names
+(``REV3_MACRO_RUNS=scan_shift`` gives the models 400 cycles of shift).
+``make rev3-bench-planted-test-pin`` runs the workload on a copy of the RTL
+with ``eco/rev3/faults/memory_gate_test_pin_inverted.patch`` and these
+models, and passes only when that gate's macro model fails the run.
+``make mem256-bench-planted-test-pin`` does the same on the derivative, with
+that fault and with ``eco/mem256/faults/short_gate_test_pin_inverted.patch``,
+whose gate drives a ``fakeram7_256x256``.
 
 Running
 -------
@@ -26,15 +98,14 @@
 
 .. code-block:: sh
 
-   make rev2-bench                                             # every run in Verilator
-   bash build/cce_slice_rev2/src/tb/run.sh verilator glyph_control
-   bash build/cce_slice_rev2/src/tb/run.sh simulator            # every run in the simulator
+   make rev3-bench                                             # every run in Verilator
+   bash build/cce_slice_rev3/src/tb/run.sh verilator glyph_control
+   bash build/cce_slice_rev3/src/tb/run.sh simulator            # every run in the simulator
 
 The script prints one line a run with the verdict and the time, and exits
 non-zero if any run failed. A run passes only if it exits cleanly and its
 last line is ``BENCH PASS``. Logs and build products go to
-``build/cce_slice_rev2/tb/verilator`` or ``build/cce_slice_rev2/tb/simulator``
-unless ``BENCH_BUILD`` names another folder.
+``build/cce_slice_rev3/bench/verilator`` or ``build/cce_slice_rev3/bench/simulator``.
 
 The simulator's command line is kept with the other tool commands in
 ``tools/simulate.sh``, which is called as ``simulate.sh FILE_LIST TOP SEED
@@ -53,12 +124,12 @@
      - 4
      - Verilator build threads
    * - ``RTL_FILES``
-     - ``build/cce_slice_rev2/src/rtl/files.f``
+     - ``build/cce_slice_rev3/src/rtl/files.f``
      - file list of the design
    * - ``BENCH_BUILD``
-     - ``build/cce_slice_rev2/tb``
+     - ``build/cce_slice_rev3/bench``
      - folder of the logs and build products, for example of a run on a
-       patched copy of the RTL
+       copy with a planted fault
    * - ``PLUSARGS``
      - none
      - plusargs added to every run
@@ -326,9 +397,21 @@
    * - Nothing moves for 40,000 core cycles: no pixel, beat, register
        handshake or bench step. This ends the run as a failure.
      - none
+   * - No memory macro is enabled in a cycle whose edge its clock gate holds
+       back, unless ``scan_en`` opens the gate. The wrappers assert this
+       themselves.
+     - none, a rule of the RTL's memory clock gating
+   * - While ``scan_en`` is low, each macro clock pin rises in every cycle
+       whose ``clock_enable`` was 1 at the rising edge and in no other.
+       Checked in ``run.sh`` builds only.
+     - none, a rule of the RTL's memory clock gating
+   * - No macro clock pin rises while its ``ce_in`` and ``scan_en`` are 0.
+       Checked by the models in ``tb/macros``, in sign-off's runs and in
+       ``make rev3-bench-macros``.
+     - none, a rule of the RTL's memory clock gating
 
 The register values are checked where the run reads them: ``ID`` is
-0x4343_4502, ``CONFIG`` is 0x0000_2006 (six engines, band height 32, other
+0x4343_4503, ``CONFIG`` is 0x0000_2006 (six engines, band height 32, other
 bits 0), unmapped addresses answer SLVERR with data 0, and address bits
 [1:0] are ignored. A counter read in traffic must lie between the messages
 taken four cycles before the read address was taken and those taken by the
@@ -345,16 +428,39 @@
 tile boundaries, ``tlast`` on the expected beats, and descriptor beats that
 match the tile's ``tuser``.
 
+Comparison with revision 2
+--------------------------
+
+``make rev3-compare-bench`` runs every run of ``design_rev3.json`` and
+``design_rev2.json`` (13 runs, since glyph_workload is only in the second)
+on revision 2 (its RTL and bench) and on revision 3, in Verilator, with
+``eco/rev3/cce_port_trace.sv`` bound into ``cce_slice`` in both builds. For
+each run the trace holds every beat of the encoded stream (``tdata``,
+``tkeep``, ``tlast``) and every register port response (read data and
+``rresp``, or ``bresp``, with the address that it answers), each with the
+``core_clk`` edge that took it. ``scripts/compare_revisions.py`` compares
+the two traces of a run record by record and fails on any difference,
+printing the run, the cycle and the field. Only the data of a read of
+``ID`` is set aside, since each revision answers its own value. A run that
+fails its bench, or leaves no complete trace, fails the comparison too.
+
+``make rev3-compare-bench-planted`` compares revision 2 with a copy of
+revision 3 to which ``eco/rev3/faults/compare_one_cycle_late.patch`` is
+applied, which sends beats one cycle late from the second message after a
+reset on. It passes only when the comparison reports differences.
+
 Models
 ------
 
 ``tb/models`` holds models of the kit cells that the RTL wrappers
 instantiate, for simulator runs outside sign-off. ``ICGx1_ASAP7_75t_L`` is a
 latch, open while ``CLK`` is low, holding ``ENA | SE`` and ANDed with
-``CLK``. ``fakeram_256x128`` and ``fakeram_256x64`` are single-port memories
+``CLK``. ``ICGx8DC_ASAP7_75t_L``, the memory gate, has the same model.
+``fakeram_256x128`` and ``fakeram_256x64`` are single-port memories
 that register the read data at the clock edge when ``ce_in`` is 1, replace
 the word when ``we_in`` is 1, return the old word on a read during a write,
-and hold ``rd_out`` while ``ce_in`` is 0.
+and hold ``rd_out`` while ``ce_in`` is 0. ``tb/macros`` holds the same two
+memories with the clock check described above, for sign-off.
 
 Timing
 ------
@@ -379,6 +485,23 @@
 test derived from ``doc/interface.rst`` can catch it. The numbers are those of the latest draw, and the place is the line of
 the RTL that the mutant changes.
 
+In the draw on revision 3 the glyph tag bit, engine 1's ``any_off``, engine
+2's ``data_valid``, the band emitter's ``rd_req`` and ``clear_done`` survive
+as mutants 8, 25, 91, 106 and 108. One mutant of the revision's own shows at
+no port either, but is caught inside the slice:
+
+Mutant 17, a memory gate's test pin inverted
+   ``cce_memory_gate.sv`` drives pin ``SE`` of the clock gate of tile
+   buffer 1, bank 0 with the inverse of ``scan_en``, so that gate passes
+   every edge in functional operation. The macro then also sees the edges of
+   cycles in which ``ce_in`` is 0, where it changes no word and holds its
+   read data, as the ungated macro of revision 2 does. Only the power
+   differs, and no port shows that. The gate edge check of ``run.sh``
+   catches it in the second cycle of every run. Sign-off's mutation check
+   catches it too, because the clock check of the macro models in
+   ``tb/macros`` fails the run at its second clock edge (reset_both, at
+   1.407 ns).
+
 Mutant 8, glyph tag bit inverted
    ``cce_glyph_matcher.sv`` (``lookup_tag``) inverts bit 27 of the tag on
    every lookup. The glyph index stores the tag that it is given and
diff -ruN a/tb/cce_memory_gate_check.sv b/tb/cce_memory_gate_check.sv
--- a/tb/cce_memory_gate_check.sv
+++ b/tb/cce_memory_gate_check.sv
@@ -0,0 +1,75 @@
+// Memory clock gate edge check
+`timescale 1ns/1ps
+
+module cce_memory_gate_check (
+  input logic clk,
+  input logic clock_enable,
+  input logic scan_en,
+  input logic gated_clk
+);
+
+  localparam string GATE_PATH = ".u_gate.u_cell.u_edge_check";
+
+  string wrapper;
+  int    cycles = 0;
+  int    gated_edges = 0;
+  int    checked_edges = 0;
+  logic  enabled = 1'b0;
+  logic  scanning = 1'b0;
+
+  // Name the wrapper that holds this gate
+  initial begin
+    wrapper = $sformatf("%m");
+    if (wrapper.len() > GATE_PATH.len() && wrapper.substr(wrapper.len() - GATE_PATH.len(), wrapper.len() - 1) == GATE_PATH) begin
+      wrapper = wrapper.substr(0, wrapper.len() - GATE_PATH.len() - 1);
+    end
+  end
+
+  // Count the edges at the macro clock pin
+  always @(posedge gated_clk) begin
+    gated_edges <= gated_edges + 1;
+  end
+
+  // Take the enable at the rising edge, as the gate's latch holds it
+  always @(posedge clk) begin
+    enabled <= clock_enable;
+    scanning <= scan_en;
+    if (cycles < 2) begin
+      cycles <= cycles + 1;
+    end
+  end
+
+  // Judge each cycle at its falling edge
+  // The macro clock rises in the same time step as clk, so its edges are
+  // counted half a cycle later. The first cycle is skipped, since the gate's
+  // latch has not yet been open for a whole low phase.
+  always @(negedge clk) begin
+    int edges;
+    edges = gated_edges - checked_edges;
+    checked_edges <= gated_edges;
+    if (cycles == 2 && scanning === 1'b0) begin
+      if (enabled === 1'b0 && edges != 0) begin
+        $display("BENCH FAIL: %s: the macro clock rose in the cycle before %0.4f ns, whose clock_enable was low", wrapper, $realtime);
+        $error("%s: memory gate passed the edge of a cycle that it does not enable", wrapper);
+        $finish;
+      end
+      if (enabled === 1'b1 && edges != 1) begin
+        $display("BENCH FAIL: %s: the macro clock rose %0d times in the cycle before %0.4f ns, whose clock_enable was high",
+                 wrapper, edges, $realtime);
+        $error("%s: memory gate held back the edge of a cycle that it enables", wrapper);
+        $finish;
+      end
+    end
+  end
+
+endmodule
+
+// Bind the check into every memory gate cell
+// scan_en comes from the testbench, not from the cell's SE pin, so that a
+// wrong test pin connection at a gate is seen.
+bind ICGx8DC_ASAP7_75t_L cce_memory_gate_check u_edge_check (
+  .clk          (CLK),
+  .clock_enable (ENA),
+  .scan_en      (cce_slice_tb.scan_en),
+  .gated_clk    (GCLK)
+);
diff -ruN a/tb/cce_slice_tb.sv b/tb/cce_slice_tb.sv
--- a/tb/cce_slice_tb.sv
+++ b/tb/cce_slice_tb.sv
@@ -1,6 +1,17 @@
-// Top-level testbench of cce_slice, revision 2
+// Top-level testbench of cce_slice, revision 3
 `timescale 1ns/1ps
 
+// Scan enable for the macro models' clock check
+// The bench drives it from its own scan_en, which it also drives into the
+// scan_en port of cce_slice. The guard lets each model file, and the bench,
+// carry the package, so that a model also elaborates on its own.
+`ifndef CCE_MACRO_TEST
+`define CCE_MACRO_TEST
+package cce_macro_test;
+  bit scan_en;
+endpackage
+`endif
+
 module cce_slice_tb #(
   parameter int NUM_BAR_ENGINES = 6
 );
@@ -21,7 +32,7 @@
   localparam logic [11:0] REG_SCRATCH = 12'h018;
   localparam logic [11:0] REG_GLYPH_CONTROL = 12'h01C;
   localparam logic [11:0] REG_FIRST_UNMAPPED = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4343_4502;
+  localparam logic [31:0] ID_VALUE = 32'h4343_4503;
   localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'd32, 4'h0, 4'(NUM_BAR_ENGINES)};
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;
   localparam logic [31:0] STATUS_FRAMING_ERROR = 32'h0000_0001;
@@ -86,6 +97,9 @@
   logic scan_mode = 1'b0;
   logic scan_en = 1'b0;
   logic [7:0] scan_in = '0;
+
+  // Give the macro models' clock check the scan enable
+  always @(scan_en) cce_macro_test::scan_en = scan_en;
   wire [7:0] scan_out;
 
   cce_slice dut (
diff -ruN a/tb/macros/fakeram_256x128.sv b/tb/macros/fakeram_256x128.sv
--- a/tb/macros/fakeram_256x128.sv
+++ b/tb/macros/fakeram_256x128.sv
@@ -0,0 +1,49 @@
+// Memory macro model with clock check, 256 x 128
+
+// Scan enable for the macro models' clock check
+// The bench drives it from its own scan_en, which it also drives into the
+// scan_en port of cce_slice. The guard lets each model file, and the bench,
+// carry the package, so that a model also elaborates on its own.
+`ifndef CCE_MACRO_TEST
+`define CCE_MACRO_TEST
+package cce_macro_test;
+  bit scan_en;
+endpackage
+`endif
+
+module fakeram_256x128 (
+  output logic [127:0] rd_out,
+  input  logic [7:0]   addr_in,
+  input  logic         we_in,
+  input  logic [127:0] wd_in,
+  input  logic         clk,
+  input  logic         ce_in
+);
+
+  logic [127:0] words [256];
+
+  // Read the old word and write the new one
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      rd_out <= words[addr_in];
+      if (we_in) begin
+        words[addr_in] <= wd_in;
+      end
+    end
+  end
+
+  // Fail on a clock edge in a cycle that does not enable the macro
+  // Every memory gate enable implies ce_in, so in functional operation such
+  // an edge is one that the gate should have held back. While scan_en is
+  // high the test pin holds every gate open, and the macro ignores the edge.
+  // scan_en is the bench's, as cce_macro_test holds it, since the gate's own
+  // test pin would hide a test connection wired wrong.
+  always @(posedge clk) begin
+    if (ce_in === 1'b0 && cce_macro_test::scan_en !== 1'b1) begin
+      $display("BENCH FAIL: %m: the macro clock rose at %0.4f ns while ce_in was low", $realtime);
+      $error("%m: macro clocked in a cycle that does not enable it");
+      $finish;
+    end
+  end
+
+endmodule
diff -ruN a/tb/macros/fakeram_256x64.sv b/tb/macros/fakeram_256x64.sv
--- a/tb/macros/fakeram_256x64.sv
+++ b/tb/macros/fakeram_256x64.sv
@@ -0,0 +1,49 @@
+// Memory macro model with clock check, 256 x 64
+
+// Scan enable for the macro models' clock check
+// The bench drives it from its own scan_en, which it also drives into the
+// scan_en port of cce_slice. The guard lets each model file, and the bench,
+// carry the package, so that a model also elaborates on its own.
+`ifndef CCE_MACRO_TEST
+`define CCE_MACRO_TEST
+package cce_macro_test;
+  bit scan_en;
+endpackage
+`endif
+
+module fakeram_256x64 (
+  output logic [63:0]  rd_out,
+  input  logic [7:0]   addr_in,
+  input  logic         we_in,
+  input  logic [63:0]  wd_in,
+  input  logic         clk,
+  input  logic         ce_in
+);
+
+  logic [63:0] words [256];
+
+  // Read the old word and write the new one
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      rd_out <= words[addr_in];
+      if (we_in) begin
+        words[addr_in] <= wd_in;
+      end
+    end
+  end
+
+  // Fail on a clock edge in a cycle that does not enable the macro
+  // Every memory gate enable implies ce_in, so in functional operation such
+  // an edge is one that the gate should have held back. While scan_en is
+  // high the test pin holds every gate open, and the macro ignores the edge.
+  // scan_en is the bench's, as cce_macro_test holds it, since the gate's own
+  // test pin would hide a test connection wired wrong.
+  always @(posedge clk) begin
+    if (ce_in === 1'b0 && cce_macro_test::scan_en !== 1'b1) begin
+      $display("BENCH FAIL: %m: the macro clock rose at %0.4f ns while ce_in was low", $realtime);
+      $error("%m: macro clocked in a cycle that does not enable it");
+      $finish;
+    end
+  end
+
+endmodule
diff -ruN a/tb/models/ICGx8DC_ASAP7_75t_L.sv b/tb/models/ICGx8DC_ASAP7_75t_L.sv
--- a/tb/models/ICGx8DC_ASAP7_75t_L.sv
+++ b/tb/models/ICGx8DC_ASAP7_75t_L.sv
@@ -0,0 +1,20 @@
+// Memory clock gate cell model
+module ICGx8DC_ASAP7_75t_L (
+  output logic GCLK,
+  input  logic ENA,
+  input  logic SE,
+  input  logic CLK
+);
+
+  logic enable_latched;
+
+  // Hold the enable while the clock is high
+  always_latch begin
+    if (!CLK) begin
+      enable_latched <= ENA | SE;
+    end
+  end
+
+  assign GCLK = CLK & enable_latched;
+
+endmodule
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,5 +1,5 @@
 #!/usr/bin/env bash
-# Testbench runs of cce_slice, revision 2
+# Testbench runs of cce_slice, revision 3
 set -u
 
 # Run from the repository root, since the file lists and the cases are named from there
@@ -43,7 +43,7 @@
 done
 
 period="+period_ns=${PERIOD_NS:-0.9376}"
-build=${BENCH_BUILD:-build/cce_slice_rev2/tb}/$simulator
+build=${BENCH_BUILD:-build/cce_slice_rev3/bench}/$simulator
 threads=${THREADS:-4}
 mkdir -p "$build"
 
@@ -53,6 +53,7 @@
   sed 's/#.*//' "${RTL_FILES:-$bench/../rtl/files.f}" | grep -v '^[[:space:]]*$'
   ls "$bench"/models/*.sv
   echo "$bench/cce_slice_tb.sv"
+  echo "$bench/cce_memory_gate_check.sv"
 } > "$files"
 
 # Find the simulator's command, which takes FILE_LIST TOP SEED PLUSARG...
@@ -66,7 +67,8 @@
 if [ "$simulator" = verilator ]; then
   echo "building the bench in $build"
   start=$(date +%s%N)
-  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
+  # Name --assert, which older Verilator releases need for the memory wrappers' gate checks
+  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module cce_slice_tb -Mdir "$build/obj" -j "$threads" -f "$files" > "$build/build.log" 2>&1; then
     grep -m 20 '%Error' "$build/build.log"
     echo "build failed, see $build/build.log"
@@ -107,7 +109,7 @@
     failed=$((failed + 1))
   fi
   printf '%-14s %s %4d.%01d s  %s\n' "$name" "$verdict" $((elapsed_ms / 1000)) $((elapsed_ms % 1000 / 100)) \
-    "$(grep -m 1 'BENCH FAIL\|FIGURE' "$log")"
+    "$(grep -m 1 'BENCH FAIL\|%Error\|FIGURE' "$log")"
 done
 printf 'total %d.%01d s, %d failed\n' $((total_ms / 1000)) $((total_ms % 1000 / 100)) "$failed"
 [ $failed -eq 0 ]
