Release 1.4 runs
================

Release 1.4 is commit ``536806b``. Its runs start from a fresh ``git clone``
of that commit with no ``build/`` folder, CI and sign-off each in its own
clone, side by side on one machine, with an empty home folder. The clones
stood beside the locked limits and testbench, so sign-off's ``lock``
compared them and passed. The release adds the compact design
(``cce_slice-compact``) beside the six designs of release 1.3, and
``signoff/pending`` holds nothing new (the three rows of the spare base's
DR-38 stand as in releases 1.2 and 1.3).

CI
--

``bash .ci/run``: 92 steps passed, 0 failed, in 1,333 s (``CI took 1333
s``), beside the whole sign-off in the other clone. Before the release, a
clone of ``6d97339`` (the same scripts, before the records and documents of
run ``c4``) passed the same 92 steps in 1,676 s beside the development
build's sign-off runs.

``make signoff SIGNOFF_FLAGS=--release``
----------------------------------------

The target rebuilt the frozen layout, its ECO, the grade, the spare base,
revision 2, revision 3 and the compact design, ran ``signoff run
--release`` on all seven configurations, then the project's checks of all
seven designs, and ended with ``signoff: exit 0`` after 11,320 s (188
minutes 40 seconds, ``make`` exit 0). Each report says ``"release": true``
with ``not_run`` empty, and ``record`` passed in all seven, so the six
released designs rebuilt to their rows of ``runs/signoff.csv`` and the
compact design to the rows of its run ``c4``. The compact design's final
DEF and netlist are byte for byte those of ``c4`` in the development build,
and revision 3's final DEF that of the development build.

.. code-block:: text

   SIGNOFF PASS cce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-1188: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-rev2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-rev3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The compact configuration freezes nothing, since its outline and pins are
new, so ``frozen`` is not applicable there. The compact design,
``build/signoff/cce_slice-compact``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  bench        15 of 15 items passed, 105 s
   PASS  crossings    3 of 3 items passed, 121 s
   PASS  macros       11 of 11 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  parasitics   3 of 3 items passed, 251 s
   PASS  electrical   13 of 13 items passed, 251 s
   PASS  slack        45 of 45 items passed, 256 s
   PASS  corners      14 of 14 items passed, 257 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  power        3 of 3 items passed, 559 s
   PASS  exceptions   3 of 3 items passed, 609 s
   PASS  clocks       16 of 16 items passed, 610 s
   PASS  constrained  19 of 19 items passed, 610 s
   PASS  sdc          20 of 20 items passed, 611 s
   PASS  routing      6 of 6 items passed, 642 s
   PASS  gatesim      24 of 24 items passed, 648 s
   PASS  rtl          7 of 7 items passed, 705 s
   PASS  ir           2 of 2 items passed, 711 s
   PASS  drc          3 of 3 items passed, 774 s
   PASS  mutants      2 of 2 items passed, 832 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       18 of 18 items passed, 292 s
   PASS  record       16 of 16 items passed, 0 s

``goals`` holds the die goal (48,989 against 49,000 um2, and revision 3's
58,000), the power goal (159.13 against 180 mW) and the latency goal (6,530
against 8,192 cycles). ``mutants`` caught 90% of all and 85% of the control
mutants; the survivors are those of revision 3 (8, 25, 91, 106 and 108 of
``tb/README.rst``, and 17).

No project check printed a ``FAIL`` line of its own. The planted checks
printed the failures that they look for and passed: revision 3's
``rev3-bench-planted-gate`` and ``rev3-compare-bench-planted`` as in
release 1.3, ``compact-check-floorplan-cross`` (each outline's check
rejected the other's layout) and ``compact-four-state-planted`` (both
netlists rejected on the divider). The spare base's check printed its three
pending items, as in release 1.2. The compact design's project checks:

.. code-block:: text

   compact-compare-sources: 32 files equal to revision 3's
   floorplan check: 12 passed, 0 failed
   released_outline: rejected, as it must be
   compact_outline: rejected, as it must be
   PASS router markers 0
   PASS setup slack (ps) 50.9
   PASS hold slack (ps) 17.1
   PASS SS core_clk insertion 313.5 ps within 380.0 ps
   PASS SS core_clk skew 35.6 ps within 60.0 ps
   PASS SS core_clk 18 macro clock pins inside the registers' 277.9 to 313.5 ps
   PASS TT core_clk 18 macro clock pins inside the registers' 216.4 to 245.2 ps
   PASS FF core_clk 18 macro clock pins inside the registers' 181.1 to 210.2 ps
   PASS SLVT share 8.70% within 25.00%
   PASS reach inv2: 22.7 um at most, within 25.0 um, from _083904_ at (83.4, 91.7), 64 free
   PASS spare check
   PASS no banned instance
   Verdict: EQUIVALENT (exit 0)
   PASS scan shift
   four-state: PASS
   four-state: PASS
   compact-four-state-planted: synth rejected, as it must be (64 cycles of axil_aclk unknown)
   compact-four-state-planted: final rejected, as it must be (64 cycles of axil_aclk unknown)

The router's own slack (50.9 ps and 17.1 ps) is the flow's extraction;
sign-off's is +62.1 ps and +15.7 ps.

In the same clone afterwards, ``make handoff HANDOFF_DESIGN=compact`` (59 s)
wrote every view and passed every read-back, with no ``FAIL`` line: the
eight chains traced as listed, the abstract and timing model of each corner
read back, wires for every loaded driver in each corner's parasitics, and
both modes' constraints equal.

Figures
-------

============================== ================== ==================
figure                         revision 3         compact design
============================== ================== ==================
die                            57,376.0 um2       48,988.8 um2
setup slack at SS, func/shift  +81.3, +1,158.2 ps +62.1, +1,221.5 ps
hold slack at FF, at SS        +18.0, +41.4 ps    +15.7, +40.1 ps
clock slew at TT               35.0 ps            41.3 ps
clock skew (sign-off)          26.5 ps            31.9 ps
IR drop (estimate)             1.47%              1.85%
power at SS (estimate)         158.9 mW           159.1 mW
placed cells                   82,947             85,052
wire (um)                      790,503            825,956
mutants caught                 90.0%, 85.0%       90.0%, 85.0%
lines, branches covered        100%, 99.7%        100%, 99.7%
============================== ================== ==================

The six released designs gave the figures of release 1.3.
