Release 1.2 runs
================

Release 1.2 is commit ``dc00e5c``. Its runs start from a fresh ``git clone`` of
that commit with no ``build/`` folder, CI and sign-off each in its own
clone, side by side on one machine, with an empty home folder. The clones
stood beside the locked limits and testbench, so
sign-off's ``lock`` compared them and passed. The release is declared with
one project requirement open, the 25 um reach of the spare flops and TIELO
(DR-38, the three rows of ``signoff/pending``): five recorded attempts with
spare-flop clock buffers met the reach only by breaking sign-off's clock
slew limit and the 2 ps bound on the released clock leaves
(``runs/spare_buffers.rst``).

Runs of ``dc00e5c``
-------------------

``bash .ci/run``: 60 steps passed, 0 failed, in 1,277 s.

``make signoff SIGNOFF_FLAGS=--release`` rebuilt the frozen layout, its ECO,
the grade, the spare base and revision 2, ran ``signoff run --release`` on
all five, then the project's checks of all five designs, and ended with
``signoff: exit 0`` after 7,732 s (128 minutes 52 seconds, ``make`` exit 0).
Each report says ``"release": true`` with ``not_run`` empty, and ``record``
passed in all five, so every design rebuilt to its row of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-1188: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-rev2: 31 passed; not applicable: antenna, rebuilt, levels

No project check printed a ``FAIL`` line. The spare check printed its three
pending items to make's own output:

.. code-block:: text

   PENDING reach flop0: 79.5 um at most, within 25.0 um, from rebuffer3909 at (272.1, 4.7), 64 free, listed as spare_reach_flop0 in signoff/pending
   PENDING reach flop1: 80.7 um at most, within 25.0 um, from rebuffer3909 at (272.1, 4.7), 64 free, listed as spare_reach_flop1 in signoff/pending
   PENDING reach tielo: 79.6 um at most, within 25.0 um, from rebuffer3909 at (272.1, 4.7), 64 free, listed as spare_reach_tielo in signoff/pending

The figures of all five designs equal those of the runs of ``6171683``
below: setup +67.9, +28.6, +42.1, +28.6 and +28.6 ps and hold +10.0, +10.7,
+18.4, +10.7 and +10.7 ps (frozen, ECO, grade, spare base, revision 2); IR
drop 1.64%, 1.64%, 1.77%, 1.73% and 1.68% on VDD (estimates); clock slew at
TT 34.0, 34.8, 36.4, 49.4 and 49.8 ps; the spare base 1,089 cells added and
679 nets rerouted, revision 2 no cell changed and 528 nets rerouted.

In the same clone afterwards, ``make handoff HANDOFF_DESIGN=spare`` (75 s)
and ``make handoff HANDOFF_DESIGN=rev2`` (73 s) wrote every view and passed
every read-back, with no ``FAIL`` line in either log.

An earlier pair of runs of ``662ac00`` stopped: CI passed 59 of 60 steps,
and ``make signoff`` stopped after 819 s, both where revision 2's testbench
patch no longer applied to the corrected ``tb/README.rst``
(``1 out of 6 hunks FAILED``). Commit ``dc00e5c`` carries the corrected line
into the patch.

Runs of ``6171683``
-------------------

Both runs start from a fresh ``git clone`` of commit ``6171683`` with no
``build/`` folder, each in its own clone, side by side on one machine, with
an empty home folder. The clones stood beside the locked limits and
testbench, so sign-off's ``lock`` compared them and passed in every run.

Release 1.2 was not declared from these runs: its bars ask for an empty
``signoff/pending``, and the three rows of DR-38 stood there (below). Every other bar of the
release passed in these runs.

CI
~~

``bash .ci/run``: 60 steps passed, 0 failed, in 1,406 s (``CI took 1406
s``; the function and layout chains, then the ECO, grade and spare base
with revision 2 chains side by side, as the README lists them). The CI of
the project's stop on the same commit also passed, in 1,152 s.

``make signoff SIGNOFF_FLAGS=--release``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target rebuilt the frozen layout, its ECO, the grade, the spare base and
revision 2, ran ``signoff run --release`` on all five configurations, then
the project's checks of all five designs, and ended with ``signoff: exit 0``
after 122 minutes 48 seconds (``make`` exit 0). Each report says
``"release": true``, with nothing left out (``not_run`` empty), and
``record`` found each design's figures equal to ``runs/signoff.csv``, so the
three released designs rebuilt to the figures of release 1.1 and the two new
ones to their recorded runs (``spare_base.rst``, ``rev2_eco.rst``).

Summary lines of the five runs:

.. code-block:: text

   SIGNOFF PASS cce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-1188: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cce_slice-rev2: 31 passed; not applicable: antenna, rebuilt, levels

Spare base, ``build/signoff/cce_slice-spare`` (the longest groups):

.. code-block:: text

   PASS  bench        14 of 14 items passed, 105 s
   PASS  slack        45 of 45 items passed, 240 s
   PASS  frozen       5 of 5 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 517 s
   PASS  clocks       16 of 16 items passed, 594 s
   PASS  gatesim      22 of 22 items passed, 659 s
   PASS  ir           2 of 2 items passed, 797 s
   PASS  drc          3 of 3 items passed, 894 s
   PASS  faults       15 of 15 items passed, 181 s
   PASS  record       16 of 16 items passed, 0 s

Revision 2, ``build/signoff/cce_slice-rev2``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 154 s
   PASS  slack        45 of 45 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  frozen       5 of 5 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 403 s
   PASS  clocks       16 of 16 items passed, 656 s
   PASS  gatesim      24 of 24 items passed, 782 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 1057 s
   PASS  ir           2 of 2 items passed, 1065 s
   PASS  faults       16 of 16 items passed, 357 s
   PASS  record       22 of 22 items passed, 0 s

Figures of the new designs in these runs (report.json of each):

============================== =========================== ===========================
figure                         spare base                  revision 2
============================== =========================== ===========================
setup slack at SS, func/shift  +28.6 ps, +1,436.5 ps       +28.6 ps, +1,416.2 ps
hold slack at FF, at SS        +10.7 ps, +26.9 ps          +10.7 ps, +26.9 ps
clock slew at TT               49.4 ps                     49.8 ps
clock skew (sign-off)          32.2 ps                     32.3 ps
IR drop VDD, VSS (estimate)    1.73%, 1.64%                1.68%, 1.63%
power at SS (estimate)         207.8 mW                    204.7 mW
frozen                         ports, pins, pin_order,     ports, pins, pin_order,
                               outline, placement: 0       outline, base_layers: 0
                               changes                     changes
cells added, moved, removed,   1,089, 0, 0, 0              0, 0, 0, 0
resized
mutants all, control           28 of 30, 17 of 20          28 of 30, 16 of 20
coverage lines, branches       100%, 99.6%                 100%, 99.6%
============================== =========================== ===========================

The project's checks in the same target all passed: for the spare base its
marker and slack check (0 markers), the spare check, the clock report
(``core_clk`` insertion 317.9 ps and skew 33.1 ps at SS), banned cells,
macros, equivalence with the RTL and the scan shift of all eight chains; for
revision 2 the cases against the model, the four-state check of the patched
RTL, marker and slack, the clock report (318.8 ps, 33.7 ps), banned cells,
macros, every register's next state against the patched RTL's synthesis,
equivalence with the patched RTL and the scan shift.

The spare check passed with three of its reach items reported as pending,
since ``signoff/pending`` lists them (its log,
``build/cce_slice_spare/check/spare_check.log``):

.. code-block:: text

   PENDING reach flop0: 79.5 um at most, within 25.0 um, from rebuffer3909 at (272.1, 4.7), 64 free, listed as spare_reach_flop0 in signoff/pending
   PENDING reach flop1: 80.7 um at most, within 25.0 um, from rebuffer3909 at (272.1, 4.7), 64 free, listed as spare_reach_flop1 in signoff/pending
   PENDING reach tielo: 79.6 um at most, within 25.0 um, from rebuffer3909 at (272.1, 4.7), 64 free, listed as spare_reach_tielo in signoff/pending

The other 13 kinds lie within 23.0 um of every placed cell. Sign-off's
``--release`` does not read these rows, whose keys are the project's own,
so the release bar that they break is the project's: ``signoff/pending``
must be empty.

Hand-off views
~~~~~~~~~~~~~~

In the same clone after ``make signoff``: ``make handoff
HANDOFF_DESIGN=spare`` (70 s) and ``make handoff HANDOFF_DESIGN=rev2`` (64
s), side by side, each ``make`` exit 0. Both wrote the GDS, LEF abstract,
Liberty at SS, TT and FF (each corner in a session of its own, from the
functional constraints without their driving cell), netlist, SPEF per
corner, SDC per mode, scan chain list and database, and every read-back
passed: the abstract and each timing model against the layout (output
arrivals within 0.71 ps), the parasitics of each corner on the hand-off
netlist, both modes' constraints against the routed layout's port and
reset slacks, and the eight chains traced as listed. None of the views is
committed.

What stands open
~~~~~~~~~~~~~~~~

- DR-38 (``signoff/pending``): the spare flops and TIELO of the east
  clusters stand beside their ungated leaves, up to 80.7 um from a cell of
  the southeast corner against 25 um. The best of the four recorded runs
  that kept them in their clusters (``spare_base.rst``, run 1) met the reach
  (24.3 um) and broke the clock slew limit at TT (77.071 ps against 60 ps
  in sign-off's ``clocks``, 29 clock pins over), since the east leaves are ``BUFx6f`` and the spare
  base may not add a clock buffer or resize a leaf.
- Release 1.2 was not declared from these runs. It was declared later at
  commit ``dc00e5c``, with DR-38 open (above).
