Release 1.1 runs
================

Release 1.1 is commit ``5fbf178``. Both runs start from a fresh ``git clone``
of that commit with no ``build/`` folder, each in its own clone, side by side
on one machine, with an empty home folder.

CI
--

``bash .ci/run``: 38 steps passed, 0 failed, in 1,624 s. The 25 steps of
release 1.0 (``release.rst``) now end with the grade's: its constraints
compared with those written from the released ones, sign-off's design and
bench checks at 841.75 ps, its flow through placement with the floorplan
check (10 passed) and the early sign-off, its clock tree, routing and GDS
(297 s), and its marker and slack, clock, flavour and utilization,
banned-cell, macro, equivalence and scan shift checks and picture. The
grade's route gave setup +38.8 ps and hold +18.8 ps with no router marker,
and its final DEF is byte for byte the one of the development build
(``grade_closure.rst``).

``make signoff SIGNOFF_FLAGS=--release``
----------------------------------------

The target rebuilt the frozen layout, its ECO and the grade, ran ``signoff
run --release`` on ``signoff/cce_slice.toml``, ``signoff/cce_slice_eco.toml``
and ``signoff/cce_slice_1188.toml``, then the project's checks of all three
designs, and ended with ``signoff: exit 0`` after 63 minutes 45 seconds. The
clone stood beside the locked limits and testbench, so ``lock`` compared them
and passed in every run. ``signoff/pending`` is empty.

Frozen design, ``build/signoff/cce_slice``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        14 of 14 items passed, 91 s
   PASS  slack        45 of 45 items passed, 229 s
   PASS  lvs          7 of 7 items passed, 357 s
   PASS  clocks       16 of 16 items passed, 642 s
   PASS  gatesim      22 of 22 items passed, 707 s
   PASS  ir           2 of 2 items passed, 791 s
   PASS  drc          3 of 3 items passed, 868 s
   PASS  mutants      2 of 2 items passed, 876 s
   PASS  faults       15 of 15 items passed, 150 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO, ``build/signoff/cce_slice-eco``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 231 s
   PASS  frozen       4 of 4 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  clocks       16 of 16 items passed, 535 s
   PASS  drc          3 of 3 items passed, 817 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cce_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels

Grade, ``build/signoff/cce_slice-1188``:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 107 s
   PASS  slack        45 of 45 items passed, 222 s
   PASS  frozen       4 of 4 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  clocks       16 of 16 items passed, 529 s
   PASS  gatesim      22 of 22 items passed, 611 s
   PASS  ir           2 of 2 items passed, 738 s
   PASS  drc          3 of 3 items passed, 738 s
   PASS  faults       15 of 15 items passed, 117 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cce_slice-1188: 31 passed; not applicable: antenna, rebuilt, levels

Every run was at the release bars (``release`` true in its report), and
``record`` found each design's figures equal to ``runs/signoff.csv``, so the
released designs rebuilt to the results of release 1.0 and the grade to
those of its development run.

============================ ========== ========== ==========
figure                       frozen     ECO        grade
============================ ========== ========== ==========
period (ps)                  937.6      937.6      841.75
setup slack at SS (ps)       +67.9      +28.6      +42.1
hold slack at FF (ps)        +10.0      +10.7      +18.4
``core_clk`` skew (ps)       27.3       28.2       26.8
IR drop, worst rail          1.64%      1.64%      1.77%
power at SS (mW)             207.1      207.6      216.1
worst tile latency (cycles)  6,530      6,530      6,530
============================ ========== ========== ==========

Skew here is sign-off's ``clock_skew_ns`` figure. The README gives the
project's clock report, which counts per domain and corner. The project's checks
all passed: for the frozen design the floorplan, markers and slack (+61.4 ps,
+8.8 ps), clock, flavour and utilization, routed equivalence, scan shift and
four-state checks; for the ECO markers and slack (+10.8 ps, +10.8 ps), banned
cells, macros, clocks and flavour, equivalence and scan shift; for the grade
its constraints, floorplan, markers and slack (+38.8 ps, +18.8 ps), clock,
flavour and utilization, banned cells, macros, equivalence and scan shift.

Sign-off's ``rtl`` check noted in all three runs that 7 to 9 of 44,143
compare points, registers of the glyph matcher's signature and glyph value,
rest on 20,000 random cycles instead of a proof. The hand-off views of the
grade were built on the development build (``make handoff
HANDOFF_DESIGN=1188``, every check passed), not in these clones.
