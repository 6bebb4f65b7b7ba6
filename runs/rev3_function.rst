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

Second round
------------

In the second round the bar index's row and result gates and the subcodec
palette gate are the only load enable of their registers, so the three hold
arms that no functional run reached are gone from the RTL. ``design_rev3.json``
lists 12 runs without glyph_workload, which stays in the copy's ``run.sh`` and
in the comparison. Every run of this round was made on commit ``0f6b1b8``
with working-tree changes: the bench patch with the gate edge check, the
fault patches, the fault section of ``signoff/cce_slice_rev3.toml`` and
``eco/rev3_check.mk``. The commits that followed, up to ``6c33d0c``, change
the layout, the documents, CI and the flow entry of ``design_rev3.json``.
Of these, the function checks read only that entry, and only to see that
its file exists.

Fault patches
~~~~~~~~~~~~~

Each fault patch was applied to the new copy with ``patch --dry-run``. Only
``no_sweep_after_commit.patch`` moved (``Hunk #1 succeeded at 705 (offset -1
lines)``), so it was made again from the new copy with the same change. The
other 17 apply exactly.

Gate edge check
~~~~~~~~~~~~~~~

Mutant 17 inverts pin ``SE`` of the gate of tile buffer 1, bank 0, so that
gate passes every edge while the ports stay exact. The bench patch adds
``tb/cce_memory_gate_check.sv``, which ``run.sh`` compiles after the
testbench. It is bound into ``ICGx8DC_ASAP7_75t_L``, the cell that only the
memory gates use, and counts the rising edges of ``GCLK`` (the wrapper's
``gated_clk``) in each cycle against ``ENA`` (the wrapper's
``clock_enable``) at the rising edge of ``core_clk``, while the testbench's
``scan_en`` is low. The check is bound into the cell rather than into
``cce_sram_256x128`` and ``cce_sram_256x64`` because sign-off's mutation
check simulates a flattened netlist in which only cells keep their
instances, so a check bound into the wrappers would not be present there.
It names the wrapper by cutting ``.u_gate.u_cell.u_edge_check`` from its own
path.

The check cannot stand in the bench that ``design_rev3.json`` names. A trial
configuration that listed it there failed sign-off's design rules::

   signoff run build/cce_slice_rev3/bench_trial/bind_in_design.toml -j 4 --only design \
     --out build/signoff/rev3_function2_bind_design
   FAIL  design       13 of 14 items passed, 29 s
           fail bench/inside: 1 places where the bench reaches inside the design:
           .../cce_memory_gate_check.sv:70 bind ICGx8DC_ASAP7_75t_L

The bench section of ``design_rev3.json`` is therefore unchanged.
``make rev3-bench-planted-gate`` runs every run on a copy of the RTL with
``eco/rev3/faults/memory_gate_test_pin_inverted.patch``, which inverts the
test pin of the same gate as mutant 17. All 13 runs failed in their second
cycle, in 58 s with the build::

   workload       FAIL    0.3 s  BENCH FAIL: cce_slice_tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram:
                                 the macro clock rose in the cycle before 1.8760 ns, whose clock_enable was low
   rev3-bench-planted-gate: PASS, the gate edge check failed all 13 runs on u_tile_buffer.g_buffer[1].g_bank[0].u_sram

The simulator fails the same run with the same line. The other arm of the
check was seen to fail on a scratch copy of the bench whose gate model never
passes an edge (``build/cce_slice_rev3/bench_held``)::

   BENCH FAIL: cce_slice_tb.dut.u_glyph_index.g_bank[0].u_sram: the macro clock rose 0 times
   in the cycle before 24.3880 ns, whose clock_enable was high

Sign-off's faults check now plants the same patch and runs
``bash build/cce_slice_rev3/src/tb/run.sh verilator palette`` in the copy,
which must exit non-zero and print ``the macro clock rose``. A second trial
configuration (``build/cce_slice_rev3/bench_trial/extra_bench.toml``) added
the check to sign-off as an ``[[extra_bench]]`` of the palette run, and its
mutation check caught mutant 17 on the flattened netlist::

   17,all,caught,cce_slice_tb.test=palette,...cce_memory_gate.sv:12: ... inverted at pin SE of
   u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_gate.u_cell
   BENCH FAIL: cce_slice_tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram: the macro clock rose
   in the cycle before 1.8760 ns, whose clock_enable was low

That trial gave 28 of 30 and 17 of 20. The project's own configuration has
no extra bench, so its mutation check still counts mutant 17 as a survivor.

Function sign-off
~~~~~~~~~~~~~~~~~

::

   signoff run signoff/cce_slice_rev3.toml -j 4 --only lock,design,bench,coverage,mutants,faults \
     --out build/signoff/rev3_function2

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``lock``
     - 3 of 3
     - 0 s
   * - ``design``
     - 14 of 14, 12 runs
     - 31 s
   * - ``bench``
     - 15 of 15, every run passes
     - 182 s
   * - ``coverage``
     - lines 100% (1,671 of 1,671), branches 99.62% (784 of 787)
     - 185 s
   * - ``mutants``
     - 27 of 30 and 17 of 20
     - 536 s
   * - ``faults``
     - 18 of 18
     - 553 s

The run took 18 minutes and ended with ``SIGNOFF PARTIAL`` and no failure.
The trial configuration ran beside it, so the times are under load.

.. list-table::
   :header-rows: 1

   * - figure
     - first round (``b9801ae``)
     - second round
     - limit
   * - design
     - fail, 13 runs
     - pass, 12 runs
     - 12 runs
   * - lines
     - 100% (1,674 of 1,674)
     - 100% (1,671 of 1,671)
     - 90%
   * - branches
     - 99.24% (787 of 793)
     - 99.62% (784 of 787)
     - 90%
   * - mutants, all
     - 27 of 30
     - 27 of 30 (28 with the extra bench)
     - 26 of 30
   * - mutants, control
     - 17 of 20
     - 17 of 20
     - 14 of 20
   * - faults
     - 17 of 17
     - 18 of 18
     - every fault

The three branches not reached are revision 2's. The else arms of
``if (q_free)`` in ``EMIT_HEADER`` and ``EMIT_CODEC`` of
``cce_subcodec_coder.sv`` (lines 522 and 527) cannot be reached. Those
states follow ``start`` directly, and ``start`` empties the gather buffer
(``gb_fill_q`` 0, ``gb_room_q`` 1). In ``EMIT_HEADER`` the buffer then takes
whatever the queue holds, and in ``EMIT_CODEC`` the queue holds at most the
12 header bytes, under the 16-byte threshold, so ``q_free`` is 1 in both.
The then arm of ``match[2]`` in ``hit_way`` (``cce_glyph_index.sv`` line 98)
is a glyph hit in way 2. It can happen, but inserts take the lowest free
way, and no case of the bench puts three glyphs into one set and then
repeats the third. The runs reach hits in ways 0 and 1. No test was added
for it in this round.

The survivors are mutant 17 and the five released ones that no port shows
(8, 25, 91, 106 and 108, as in the first round). Mutant 16 was set aside by
rule, as before.

Comparison and other checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make rev3-bench``
     - 13 of 13 pass with the gate edge check, runs 12.1 s
     - 65 s
   * - ``bash build/cce_slice_rev3/src/tb/run.sh simulator``
     - 13 of 13 pass, four threads
     - 18 s
   * - ``make rev3-compare-bench``
     - 13 runs of both design files equal on every beat and register
       response, five reads of ``ID`` compared without their data
     - 119 s
   * - ``make rev3-compare-bench-planted``
     - 13 of 13 runs differ, first at cycle 8,840 of workload
     - 119 s
   * - ``make rev3-four-state``
     - pass, no control output unknown after reset
     - under 1 s
   * - ``make check-cases``, ``make check-rev2-cases``
     - pass
     - 5 s, 1 s

The two comparisons ran side by side. The beat and response counts are
those of the first round's table.

Netlists
~~~~~~~~

The netlist checks were started once ``build/cce_slice_rev3/final/cce_slice.def``
(written at 04:34:46, SHA-256 ``a97a7346``) was newer than the copy's
``files.f`` (04:31:15). The synthesized netlist's SHA-256 starts
``1eb3ea7e``. Both were unchanged at the end of the run::

   signoff run signoff/cce_slice_rev3.toml -j 4 --only gatesim,equiv,rtl \
     --out build/signoff/rev3_function2_gates

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``gatesim``
     - 24 of 24: the 12 runs on the synthesized and the final netlist, from
       three random starts and from all ones
     - 479 s
   * - ``equiv``
     - 6 of 6: 117 outputs, 13,957 next states, 13,886 clocks and resets and
       2,374 macro inputs
     - 91 s
   * - ``rtl``
     - 7 of 7: 13,946 of 13,957 next states proved, the other 11 (glyph
       matcher's ``signature_q`` bits) with no difference in 64 random runs
       of 20,000 cycles
     - 445 s

The run took 8 minutes. Netlist runs cannot carry the wrapper assertions,
because synthesis drops them, and sign-off's bench has no gate edge check.
A gate that misses an edge therefore shows there only as wrong data, and a
gate that passes extra edges does not show at all.

Open items
~~~~~~~~~~

- Mutant 17 survives in the project's sign-off configuration. It is caught
  only when the gate edge check runs, which sign-off's design rules keep out
  of the design's bench. An ``[[extra_bench]]`` with the check would catch it,
  but does not count at a release.
- The way-2 glyph hit has no test. The glyph case now reaches it
  (``runs/glyph_way2.rst``).
- The five released survivors stand as in ``tb/README.rst``.
- Not run in this round: the layout groups and power, and the project's
  equivalence and scan shift checks of the revision.
