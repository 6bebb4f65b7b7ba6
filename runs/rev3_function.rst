Function sign-off of revision 3
===============================

Revision 3 keeps the function of revision 2, moves ``ID`` to 0x4343_4503 and
adds a clock gate (``ICGx8DC_ASAP7_75t_L``) to each of the 18 memory
wrappers, whose assertion fails a run when a macro is enabled in a cycle
whose edge the gate holds back. Commit ``b9801ae`` also gates the bar
index's result table and set rows and the subcodec palette. The RTL and
testbench are copies of the released ones with the patches of revision 2 and
then those of revision 3 (``make rev3-sources``). The bench patch
(``eco/rev3/tb.patch``) changes only the expected ``ID``, adds the model of
the memory gate cell, builds with ``--assert``, and describes the revision
in the copy's ``README.rst``. Every run below was made on commit ``b9801ae``
with the revision's bench patch, faults, port trace and comparison script in
the working tree, not yet committed.

Bench
-----

``make rev3-bench`` builds the bench once in Verilator (52 s) and passes all
13 runs in 10.0 s. The same runs pass in the simulator in 12.9 s, held to
four threads through ``SIMULATOR_OPTIONS``::

   bash build/cce_slice_rev3/src/tb/run.sh simulator

.. list-table::
   :header-rows: 1

   * - run
     - result
     - largest tile latency (cycles)
   * - the eleven released runs
     - pass
     - 6,008 (workload), 6,530 (latency)
   * - glyph_control, seed 6
     - pass
     - not at full rate
   * - glyph_workload
     - pass
     - 6,008

The wrappers' assertions are live in every Verilator build. Verilator 5.046
keeps assertions on unless it is given ``--no-assert``, and sign-off's bench
command line has neither that option nor ``--assert``. The planted fault
below shows it, since sign-off reports the wrapper's own line.

Comparison with revision 2
--------------------------

The comparison runs the 13 runs of ``design_rev3.json`` on revision 2 (its
RTL and bench) and on revision 3, with ``eco/rev3/cce_port_trace.sv`` bound
into ``cce_slice`` in both builds, and compares every stream beat and every
register response with its cycle::

   make rev3-compare-bench

It passed in 2 minutes (two builds of about 50 s, then the runs in pairs).

.. list-table::
   :header-rows: 1

   * - run
     - beats
     - register responses
     - last cycle
   * - workload
     - 26,536
     - 0
     - 104,529
   * - backpressure, seed 1
     - 8,975
     - 0
     - 214,771
   * - glyph
     - 17,688
     - 0
     - 153,269
   * - bars
     - 875
     - 0
     - 58,521
   * - lap
     - 31,873
     - 0
     - 278,372
   * - palette
     - 4,347
     - 0
     - 29,100
   * - axil, seed 2
     - 4,096
     - 137
     - 62,924
   * - reset_core, seed 3
     - 3,834
     - 69
     - 183,167
   * - reset_axil, seed 4
     - 3,799
     - 69
     - 41,595
   * - reset_both, seed 5
     - 3,293
     - 69
     - 24,818
   * - latency
     - 17,619
     - 0
     - 59,354
   * - glyph_control, seed 6
     - 5,285
     - 71
     - 63,695
   * - glyph_workload
     - 18,955
     - 1
     - 133,748

Every record was equal, and the five reads of ``ID`` were compared without
their data (0x4343_4502 against 0x4343_4503 in the traces).

``make rev3-compare-bench-planted`` runs the same comparison against a copy
of revision 3 with ``eco/rev3/faults/compare_one_cycle_late.patch``. The
first version of that patch delayed the staging FIFO from the first message
on. The comparison then stopped with exit 2 rather than a difference,
because the bench's latency run failed too, and the target failed as it
should::

   compare: test=latency on rev3_planted: bench run failed: BENCH FAIL: raw tile into an idle slice took 6010 cycles, the specification gives 6008

The patch now spares the first message after each reset, which is the only
one that the bench times exactly, so every bench run passes on it and only
the comparison sees the delay. The target passed, with all 13 runs
different::

   compare: test=workload: 24995 differences in 26536 beats and 0 in 0 register responses (1.4 s)
   compare:   test=workload, cycle 8840: beat 1541 field cycle: rev2 8840, rev3_planted 8841
   compare: FAIL, 13 of 13 runs differ: test=workload test=backpressure,seed=1 ...
   rev3-compare-bench-planted: PASS, the comparison found the planted delay

A trace module without its ``bind`` line left no trace, and the comparison
failed with exit 2 (``13 of 13 runs could not be compared``).

Sign-off
--------

The function groups were run with::

   signoff run signoff/cce_slice_rev3.toml -j 4 --only lock,design,bench,coverage,mutants,faults \
     --out build/signoff/rev3_function

::

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  design       13 of 14 items passed, 16 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        16 of 16 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  faults       17 of 17 items passed, 645 s
   SIGNOFF FAIL cce_slice-rev3 (not signed off): 5 passed; failed: design

The design check fails because ``design_rev3.json`` lists 13 runs and the
bench check allows 12. A trial configuration in the build folder with the
same runs but ``glyph_workload`` passed ``design`` and gave the same
coverage and mutant figures (``build/signoff/rev3_function_12runs``, SIGNOFF
PARTIAL), so that run can leave the design file without loss. It stays in
the copy's ``run.sh`` and can stay in the comparison.

An earlier run of the same command started before ``b9801ae``, and the
patched copy was rewritten during it, so its bench and coverage were of the
memory gates alone. Its faults, on the later RTL, were all caught as well.

.. list-table::
   :header-rows: 1

   * - figure
     - memory gates alone
     - with register gating (``b9801ae``)
     - limit
   * - lines
     - 100% (1,673 of 1,673)
     - 100% (1,674 of 1,674)
     - 90%
   * - branches
     - 99.62% (790 of 793)
     - 99.24% (787 of 793)
     - 90%
   * - mutants, all
     - 27 of 30
     - 27 of 30
     - 26 of 30
   * - mutants, control
     - 17 of 20
     - 17 of 20
     - 14 of 20

Three of the six branches not reached are those of revision 2
(``cce_glyph_index.sv`` line 98 and ``cce_subcodec_coder.sv`` lines 523 and
528, which were 505 and 510). The other three are the hold arms of the
register groups gated in ``b9801ae`` (``cce_bar_index.sv`` lines 384 and
594, ``cce_subcodec_coder.sv`` line 259). Each gate's enable is the
condition of its ``if``, so the arm is reached only while ``scan_en`` opens
the gate, which no functional run does. A bench run cannot pulse
``scan_en`` either, since on the netlist that shifts the chains.

Six mutants survive. Five are the released ones that no port shows, as
mutants 8 (glyph tag bit), 25 (engine 1's ``any_off``), 91 (engine 2's
``data_valid`` without reset), 106 (the band emitter's ``rd_req``) and 108
(``clear_done``). The sixth is the revision's own, mutant 17, which inverts
pin ``SE`` of the memory gate of tile buffer 1, bank 0, so that gate passes
every edge. The macro then behaves as the ungated macro of revision 2 and
only the power differs, so no port test can catch it. The copy's
``README.rst`` lists it with the others. Of the mutants drawn in the
revision's own code, the ``ce_in`` of a bar index macro inverted (14) and a
staging macro's gated clock inverted (18) were caught.

Faults
------

The revision's planted fault, ``eco/rev3/faults/tile_gate_misses_write.patch``,
leaves the write out of the clock enable of tile buffer 0, bank 0. All 13
runs fail at the first write into that bank, at 269 ns in backpressure,
axil and reset_axil and at 272 ns in the others, and the wrapper's assertion
names the instance. Sign-off caught it in the first run of the list::

   caught by bench:run/test=workload: %Error: cce_sram_256x128.sv:36: Assertion failed in
   cce_slice_tb.dut.u_tile_buffer.g_buffer[0].g_bank[0].u_sram: cce_slice_tb.dut.u_tile_buffer.g_buffer[0].g_bank[0].u_sram:
   memory enabled in a cycle whose clock edge the gate holds back

In the simulator the same line is printed at each write, and the runs then
fail on the first wrong beat.

The 16 faults of revision 2 are carried over in ``eco/rev3/faults`` with the
copy's paths and their hunks rewritten to the lines of the revision 3 copy
(the bar index moved by up to 24 lines), and each is caught by the same run
as in revision 2. None had to be left out.

Other checks
------------

``make rev3-four-state`` fails as written, because ``scripts/four_state.sh``
takes its cell models from the released ``tb/models``, which has no model of
``ICGx8DC_ASAP7_75t_L``. The simulator stops at line 12 of
``cce_memory_gate.sv``, where that cell is instantiated, before any cycle
is run. With a file list that adds the copy's model to the patched RTL it passes::

   RTL_FILES=build/cce_slice_rev3/bench_four_state/rtl_and_gate_model.f \
     FOUR_STATE_BUILD=build/cce_slice_rev3/bench_four_state bash scripts/four_state.sh
   four-state check: no control output unknown after reset
   four-state: PASS

``make check-cases`` and ``make check-rev2-cases`` pass with the model's
``REVISION_ID`` table, and the self-test's new check failed as it should on
a table that gave revision 3 the ``ID`` of revision 2.

Netlists
--------

Once the revision's synthesis and layout had written
``build/cce_slice_rev3/synth/cce_slice.v`` (of the same RTL) and
``build/cce_slice_rev3/final/cce_slice.def`` (its SHA-256 starts
``d50bef4a``), the netlist groups were run, each with its own folder::

   signoff run signoff/cce_slice_rev3.toml -j 4 --only gatesim --out build/signoff/rev3_function_gatesim
   signoff run signoff/cce_slice_rev3.toml -j 4 --only equiv --out build/signoff/rev3_function_equiv
   signoff run signoff/cce_slice_rev3.toml -j 4 --only rtl --out build/signoff/rev3_function_rtl

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``gatesim``
     - 26 of 26: every run on the synthesized and the final netlist, from
       three random starts and from all ones
     - 543 s
   * - ``equiv``
     - 6 of 6: 117 outputs, 13,958 next states, 13,886 clocks and resets
       and 2,374 macro inputs proved equal to the synthesized netlist
     - 54 s
   * - ``rtl``
     - 7 of 7: 13,951 of 13,958 next states proved, the other 7 (glyph
       matcher's ``signature_q`` bits) with no difference in 64 random runs
       of 20,000 cycles
     - 426 s

The first ``equiv`` run read an earlier final DEF, which the layout flow
rewrote before the other two started, so it was repeated on the same DEF
as they read. The memory wrappers' assertions are not part of a netlist
run, since synthesis drops them, so a gate that misses an edge shows there
only as wrong data.

Not run: the layout groups, power and the project's own equivalence and
scan shift checks of the revision, which belong to its layout. No fault of
the revision's RTL was found.
