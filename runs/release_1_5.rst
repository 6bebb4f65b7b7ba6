Release 1.5 runs
================

Release 1.5 is commit ``81f6c99``. Its runs start from a fresh ``git clone``
of that commit with no ``build/`` folder, CI and sign-off each in its own
clone, side by side on one machine, with an empty home folder. The clones
stood beside the locked limits and testbench, so sign-off's ``lock``
compared them and passed. The release adds the wide index memory derivative
(``cce_slice-mem256``) beside the seven designs of release 1.4, and
``signoff/pending`` holds nothing new (the three rows of the spare base's
DR-38 stand as in releases 1.2 to 1.4).

An earlier pair of release runs of the same commit was stopped with the
machine before its sign-off run ended. Its logs were lost with the machine,
and the runs below were started again from new clones; nothing of the
earlier pair is counted.

CI
--

``bash .ci/run``: 116 steps passed, 0 failed, in 1,860 s (``CI took 1860
s``), beside the whole sign-off in the other clone. Every ``FAIL`` line in
its log comes from a planted step, which passed: revision 3's gate edge
check on a gate open under its test pin, revision 3's and the derivative's
comparisons on a planted one-cycle delay, the derivative's four planted
whole-set write faults, its bar lookup assertion on a lookup decided in its
fifth cycle, and each outline's floorplan check on another outline's
placement.

``make signoff SIGNOFF_FLAGS=--release``
----------------------------------------

The target rebuilt the frozen layout, its ECO, the grade, the spare base,
revision 2, revision 3, the compact design and the derivative, ran
``signoff run --release`` on all eight configurations, then the project's
checks of all eight designs, and ended with ``signoff: exit 0`` after
13,040 s (217 minutes 20 seconds, ``make`` exit 0). Each report says
``"release": true`` with ``not_run`` empty, and ``record`` passed in all
eight, so the seven released designs rebuilt to their rows of
``runs/signoff.csv`` and the derivative to the row of its fresh-clone run
(``runs/fresh_clone_mem256.rst``). The derivative's final DEF and netlist,
and the compact design's final DEF, are byte for byte the same in the CI
clone and the sign-off clone. The development build of run ``m5`` was no
longer on the machine, so they were not compared with it; ``record``
compared the figures.

.. code-block:: text

   SIGNOFF PASS cce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-1188: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-rev2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-rev3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-mem256: 31 passed; not applicable: antenna, rebuilt, levels

The derivative, ``build/signoff/cce_slice-mem256``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  bench        15 of 15 items passed, 122 s
   PASS  macros       15 of 15 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  crossings    3 of 3 items passed, 207 s
   PASS  electrical   13 of 13 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  slack        45 of 45 items passed, 244 s
   PASS  corners      14 of 14 items passed, 251 s
   PASS  frozen       4 of 4 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 440 s
   PASS  exceptions   3 of 3 items passed, 566 s
   PASS  constrained  19 of 19 items passed, 567 s
   PASS  clocks       16 of 16 items passed, 567 s
   PASS  sdc          20 of 20 items passed, 567 s
   PASS  power        3 of 3 items passed, 648 s
   PASS  gatesim      24 of 24 items passed, 658 s
   PASS  routing      6 of 6 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  ir           2 of 2 items passed, 813 s
   PASS  drc          3 of 3 items passed, 818 s
   PASS  rtl          7 of 7 items passed, 875 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 150 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_tile_latency_cycles=6008 synth_cells=70089 die_area_um2=48989 core_area_um2=47057
   cell_area_um2=11623 wire_length_um=7.9132e+05 power_mw=158.07 period_ns=0.9376 setup_slack_ns=0.051562
   hold_slack_ns=0.018208 timed_endpoints=60630 exceptions=6 excepted_endpoints=12 max_delays_ns=1.8752

``frozen`` kept the compact design's ports, pin shapes, pin order and
outline. ``goals`` holds the latency goal (6,530 against 8,192 cycles), the
power goal (158.07 against 180 mW) and the die goal (48,989 against 49,000
um2). ``rtl`` notes that 10 of 44,211 compare points rest on 20,000 random
cycles rather than a proof (bits of the glyph matcher's signature; 7 to 11
in the other designs), and
``equiv`` and ``rtl`` compare with ``scan_en`` and ``scan_mode`` at 0,
leaving the scan outputs out. ``mutants`` caught 28 of 30 over all modules
(93.3%, survivors 8 and 26: the glyph tag bit and engine 1's ``any_off``)
and 17 of 20 in control logic (85%, survivors 91, 106 and 108). Revision 3
and the compact design gave the same counts, with survivors 8, 25, 91, 106
and 108: mutant 17 of release 1.4 is caught in all three, through the
project's macro models (``runs/mutant_17.rst``).

No project check printed a ``FAIL`` line of its own. The planted checks
printed the failures that they look for and passed, and the spare base's
check printed its three pending items, as in release 1.2. The derivative's
project checks:

.. code-block:: text

   four-state check: no control output unknown after reset
   four-state: PASS
   mem256-faults: exit 0
   compare: PASS, 13 runs equal on every beat, register response and index access
   mem256-compare-bench-planted: PASS, only the index accesses showed the planted delay
   mem256-bench-planted-lookup: PASS, the bar lookup assertion failed all 13 runs
   PASS macro count and kinds, 12xfakeram_256x128, 2xfakeram7_256x256, 2xfakeram_256x64
   floorplan check: 13 passed, 0 failed
   compact_layout: rejected, as it must be
   PASS router markers 0
   PASS setup slack (ps) 40.5
   PASS hold slack (ps) 18.8
   PASS SS core_clk insertion 312.6 ps within 380.0 ps
   PASS SS core_clk skew 34.6 ps within 60.0 ps
   PASS SS core_clk 16 macro clock pins inside the registers' 278.0 to 312.6 ps
   PASS TT core_clk 16 macro clock pins inside the registers' 214.9 to 244.6 ps
   PASS FF core_clk 16 macro clock pins inside the registers' 181.9 to 208.6 ps
   PASS SLVT share 5.52% within 25.00%
   PASS reach inv2: 22.7 um at most, within 25.0 um, from rebuffer10884 at (83.3, 91.7), 64 free
   PASS spare check
   PASS no banned instance
   Verdict: EQUIVALENT (exit 0)
   PASS scan shift
   four-state: PASS
   four-state: PASS
   mem256-four-state-netlist-planted: synth rejected, as it must be (64 cycles of axil_aclk unknown)
   mem256-four-state-netlist-planted: final rejected, as it must be (64 cycles of axil_aclk unknown)

The router's own slack (40.5 ps and 18.8 ps) is the flow's extraction;
sign-off's is +51.6 ps and +18.2 ps.

In the same clone afterwards, ``make handoff HANDOFF_DESIGN=mem256`` (76 s)
wrote every view and passed every read-back, with no ``FAIL`` line: the
eight chains traced as listed, the abstract and timing model of each corner
read back, wires for every loaded driver in each corner's parasitics, and
both modes' constraints equal.

Figures
-------

============================== ================== ==================
figure                         compact design     derivative
============================== ================== ==================
macros                         18                 16
die                            48,988.8 um2       48,988.8 um2
setup slack at SS, func/shift  +62.1, +1,221.5 ps +51.6, +1,359.8 ps
hold slack at FF, at SS        +15.7, +40.1 ps    +18.2, +41.1 ps
clock slew at TT               41.3 ps            37.4 ps
core_clk insertion, skew at SS 313.5, 35.6 ps     312.6, 34.6 ps
SLVT share                     8.70%              5.52%
IR drop (estimate)             1.85%              1.63%
power at SS (estimate)         159.1 mW           158.1 mW
wire (um)                      825,956            791,318
placed cells                   85,052             85,478
mutants caught                 93.3%, 85.0%       93.3%, 85.0%
lines, branches covered        100%, 99.7%        100%, 99.7%
============================== ================== ==================

The seven released designs gave the figures of their records.
