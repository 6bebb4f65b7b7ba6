Release 1.3 runs
================

Release 1.3 is commit ``d469718``. Its runs start from a fresh ``git clone`` of
that commit with no ``build/`` folder, CI and sign-off each in its own
clone, side by side on one machine, with an empty home folder. The clones
stood beside the locked limits and testbench, so
sign-off's ``lock`` compared them and passed. The release adds revision 3
(``cce_slice-rev3``), the low-power spin, beside the five designs of release
1.2, and ``signoff/pending`` holds nothing new (the three rows of the spare
base's DR-38 stand as in release 1.2).

CI
--

``bash .ci/run``: 78 steps passed, 0 failed, in 982 s (``CI took 982 s``),
beside the whole sign-off in the other clone. A clone of ``f2cec0a``, before
the revision's figures were recorded, passed the same 78 steps in 1,430 s.

``make signoff SIGNOFF_FLAGS=--release``
----------------------------------------

The target rebuilt the frozen layout, its ECO, the grade, the spare base,
revision 2 and revision 3, ran ``signoff run --release`` on all six
configurations, then the project's checks of all six designs, and ended
with ``signoff: exit 0`` after 7,457 s (124 minutes 17 seconds, ``make``
exit 0). Each report says ``"release": true`` with ``not_run`` empty, and
``record`` passed in all six, so the five released designs rebuilt to their
rows of ``runs/signoff.csv`` and revision 3 to the row of its whole run
(``runs/rev3_layout.rst``). Its final DEF is byte for byte that of run
``a4``.

.. code-block:: text

   SIGNOFF PASS cce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-1188: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-rev2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-rev3: 31 passed; not applicable: antenna, rebuilt, levels

Revision 3, ``build/signoff/cce_slice-rev3``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  crossings    3 of 3 items passed, 104 s
   PASS  bench        15 of 15 items passed, 112 s
   PASS  macros       11 of 11 items passed, 125 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  electrical   13 of 13 items passed, 174 s
   PASS  slack        45 of 45 items passed, 183 s
   PASS  corners      14 of 14 items passed, 197 s
   PASS  frozen       4 of 4 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  lvs          7 of 7 items passed, 355 s
   PASS  exceptions   3 of 3 items passed, 443 s
   PASS  clocks       16 of 16 items passed, 444 s
   PASS  constrained  19 of 19 items passed, 444 s
   PASS  sdc          20 of 20 items passed, 444 s
   PASS  routing      6 of 6 items passed, 465 s
   PASS  mutants      2 of 2 items passed, 523 s
   PASS  gatesim      24 of 24 items passed, 535 s
   PASS  power        3 of 3 items passed, 548 s
   PASS  ir           2 of 2 items passed, 661 s
   PASS  drc          3 of 3 items passed, 671 s
   PASS  rtl          7 of 7 items passed, 686 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 231 s
   PASS  record       16 of 16 items passed, 0 s

No project check printed a ``FAIL`` line of its own. The two planted checks
printed the failures that they look for and passed
(``rev3-bench-planted-gate``: every run fails on the gate of tile buffer 1,
bank 0; ``rev3-compare-bench-planted``: ``13 of 13 runs differ``), and
``make rev3-compare-bench`` found all 13 runs equal. The spare base's check
printed its three pending items, as in release 1.2. Revision 3's project
checks:

.. code-block:: text

   PASS router markers 0
   PASS setup slack (ps) 74.8
   PASS hold slack (ps) 18.6
   PASS SS core_clk insertion 348.0 ps within 380.0 ps
   PASS SS core_clk skew 32.3 ps within 60.0 ps
   PASS SS core_clk 18 macro clock pins inside the registers' 315.7 to 348.0 ps
   PASS TT core_clk 18 macro clock pins inside the registers' 244.8 to 268.6 ps
   PASS FF core_clk 18 macro clock pins inside the registers' 206.0 to 226.7 ps
   PASS SLVT share 6.10% within 25.00%
   PASS whole clusters: every spare within 0.9 um of its cluster's centre, within 4.0 um, 0 faults
   PASS reach inv2: 22.7 um at most, within 25.0 um, from rebuffer8073 at (44.1, 98.1), 64 free
   PASS spare check

The router's own slack (74.8 ps and 18.6 ps) is the flow's extraction;
sign-off's is +81.3 ps and +18.0 ps.

In the same clone afterwards, ``make handoff HANDOFF_DESIGN=rev3`` (47 s)
wrote every view and passed every read-back, with no ``FAIL`` line.

Figures
-------

============================== ================== ==================
figure                         released ECO       revision 3
============================== ================== ==================
setup slack at SS, func/shift  +28.6, +1,436.9 ps +81.3, +1,158.2 ps
hold slack at FF, at SS        +10.7, +26.9 ps    +18.0, +41.4 ps
clock slew at TT               34.8 ps            35.0 ps
clock skew (sign-off)          28.2 ps            26.5 ps
IR drop (estimate)             1.64%              1.47%
power at SS (estimate)         207.6 mW           158.9 mW
placed cells                   85,867             82,947
mutants caught                 -                  90.0%, 85.0%
lines, branches covered        -                  100%, 99.6%
============================== ================== ==================

The five released designs gave the figures of release 1.2.
