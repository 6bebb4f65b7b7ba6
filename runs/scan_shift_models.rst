Macro model clock check in scan shift
=====================================

The scan_shift run of the bench holds ``scan_mode`` at 1 from power-up,
sends one 4x4 tile, takes its message and then holds ``scan_en`` at 1 for
400 cycles with random ``scan_in``. On revision 3 with the macro models of
``tb/macros`` and on the derivative, it stopped at the first ``core_clk``
edge after ``scan_en`` rose::

   BENCH FAIL: cce_slice_tb.dut.u_tile_buffer.g_buffer[0].g_bank[0].u_sram.u_macro: the macro clock rose at 349.4050 ns while ce_in was low
   BENCH FAIL: cce_slice_tb.dut.u_bar_index.u_bar_sram.u_macro: the macro clock rose at 349.4050 ns while ce_in was low

Every idle macro fails at that edge. The first line names whichever model
the simulator happens to evaluate first.

Cause
-----

The models failed every clock edge without ``ce_in``, on the grounds that
every memory gate enable implies ``ce_in``. That holds for the enable but
leaves out the gate's test pin, which opens every gate while ``scan_en`` is
1, as the test mode section of ``doc/interface.rst`` requires. In shift the
macro then sees every edge, and an edge without ``ce_in`` neither reads nor
writes, so the design is right and the models were wrong.

Fix
---

The models of ``eco/rev3/tb.patch`` and ``eco/mem256/tb.patch`` skip the
check while ``scan_en`` is 1 at the port of ``cce_slice``. They read it by
an upward reference to the module ``cce_slice``, which resolves in every
build that holds the slice: under the bench's ``dut``, in the four-state
bench, and with ``cce_slice`` as top in sign-off's design check.
A first try named the instance ``dut`` instead and failed that check::

   error ports: the RTL does not elaborate: %Error: build/cce_slice_rev3/src/tb/macros/fakeram_256x64.sv:30:27: Can't find definition of scope/variable: 'dut'

The gate's own test pin is not read, so mutant 17, which inverts that pin,
still fails every functional run. ``make rev3-bench-planted-test-pin`` and
``make mem256-bench-planted-test-pin`` hold the check to that.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - scan_shift, released RTL (``tb/run.sh``)
     - new run
     - PASS
   * - scan_shift, revision 2 (``make rev2-bench``)
     - new run
     - PASS
   * - scan_shift, revision 3, plain models (``make rev3-bench``)
     - PASS
     - PASS
   * - scan_shift, revision 3, ``tb/macros`` (``make rev3-bench-macros``)
     - FAIL at 349.405 ns
     - PASS, also in the simulator
   * - scan_shift, derivative (``make mem256-bench``)
     - FAIL at 349.405 ns
     - PASS, also in the simulator
   * - ``make rev3-bench-planted-test-pin``
     - new target
     - PASS, workload failed at 0.469 ns
   * - ``make mem256-bench-planted-test-pin``
     - new target
     - PASS, both copies failed at 0.469 ns
   * - sign-off ``design``, revision 3, compact, derivative
     - 14 of 14
     - 14 of 14
   * - sign-off ``bench``, revision 3, compact, derivative
     - 12 of 15
     - 12 of 15

The three failing ``bench`` items, before and after, are the axil,
reset_core and glyph_control runs, which fail on the register port monitor
(``awready low on an idle channel``) with ``eco/port/rtl.patch`` applied. The
same runs fail in ``make rev3-bench`` and ``make mem256-bench``, and no other
run does. ``make mem256-compare-bench`` compared scan_shift equal on
revision 3 and the derivative (7 beats, 1,575 index accesses).

Each planted target was seen to fail once on a model whose check was turned
off in functional operation (``scan_en !== 1'b0``). The gate edge check of
``run.sh`` then caught the gate half a cycle later, and the target reported::

   rev3-bench-planted-test-pin: FAIL, the workload did not fail on the model of cce_slice_tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_macro
   mem256-bench-planted-test-pin: the workload did not fail on the model of cce_slice_tb.dut.u_bar_index.u_short_sram.u_macro

The divider check of the bench now expects ``axil_aclk`` in every core cycle
while ``scan_mode`` is 1. On a copy of the released RTL whose divider gate
ignores ``scan_mode`` the scan_shift run failed with ``cycle 32: axil_aclk
gave 1 rising edges in two core cycles, not 2``.

Mutant 17 in sign-off
---------------------

Sign-off's mutation check refuses revision 3 as built, because the axil run
fails with no mutant on. It was run on a copy of revision 3's RTL without
``eco/port/rtl.patch``, with the new models::

   signoff run signoff/cce_slice_rev3.toml -j 4 --only bench,mutants --out build/signoff/hb_rev3_mutants

``bench`` passed 15 of 15 and ``mutants`` gave the figures of
``runs/mutant_17.rst`` after its change, with mutant 17 caught by the models::

   all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   17,all,caught,"test=reset_both,seed=5",.../cce_memory_gate.sv:12: ...
   BENCH FAIL: cce_slice_tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_macro: the macro clock rose at 1.4070 ns while ce_in was low

Not checked
-----------

Sign-off's gatesim and faults checks were not run, since no netlist of
revision 3 or the derivative was built here. The mutation check was not
run on the compact design or the derivative. The four-state check of the
derivative's netlists and ``scripts/scan_shift.py``, which models the
memories from their LEF, were not run either. ``make mem256-four-state``
passed with the new 256x256 model.

Once the register port monitor's core reset rule was merged
(``runs/port_reset.rst``), ``make rev3-bench``, ``make rev3-bench-macros``,
``make mem256-bench``, both planted targets and ``make
mem256-compare-bench`` passed every run, and the whole sign-offs of revision
3, the compact design and the derivative that the same record gives ran
gatesim, mutants and faults on their routed netlists.

Package in place of the upward reference
----------------------------------------

Sign-off's ``macros`` check elaborates each macro model with the RTL and
the model as top, so the upward reference to ``cce_slice`` failed it on
revision 3, the compact design and the derivative::

   model/fakeram_256x128: the model cannot be read: %Error: build/cce_slice_rev3/src/tb/macros/fakeram_256x128.sv:30:27: Can't find definition of scope/variable: 'cce_slice'

A checker bound into the macros from the bench was refused by sign-off's
``design`` check as reaching inside the design (``runs/port_reset.rst``).
The models now read ``scan_en`` from the package ``cce_macro_test``, which
each model file and the bench carry behind one guard (``CCE_MACRO_TEST``),
and which the bench drives from its own ``scan_en`` (``always @(scan_en)``;
Verilator 5.046 did not update a package variable from ``always_comb`` or
``assign`` in a small test, and did from ``always @``). A model compiled
alone reads 0 there and keeps its check on. The guard was tried in both
file orders in Verilator and in the simulator.

================================================================ ==================================
run                                                              result
================================================================ ==================================
``make rev3-bench-macros REV3_MACRO_RUNS=scan_shift``            PASS
the same copy without the bench's driver                         FAIL at 349.4050 ns (Verilator
                                                                 and the simulator)
``run.sh simulator scan_shift`` on the ``tb/macros`` copy        PASS
``make rev3-bench-macros``                                       15 of 15
``make mem256-bench``                                            15 of 15
``make rev3-bench-planted-test-pin``                             PASS, workload failed at 0.4690 ns
``make mem256-bench-planted-test-pin``                           PASS, both copies failed at
                                                                 0.4690 ns
``signoff run signoff/cce_slice_rev3.toml --only macros,design`` ``design`` 14 of 14, every
                                                                 ``macros`` item but the stale
                                                                 pending row
================================================================ ==================================

The whole sign-offs of revision 3, the compact design and the derivative
that followed are in ``runs/port_reset.rst``.

