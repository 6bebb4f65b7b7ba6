Release 1.0 runs
================

Release 1.0 is commit ``0e45ee6``. Both runs start from a fresh ``git clone``
of that commit with no ``build/`` folder, each in its own clone, side by side
on one machine, with an empty home folder.

CI
--

``bash .ci/run``: 25 steps passed, 0 failed, in 983 s. The steps are the
model and committed cases, the four-state check, sign-off's lock, design,
bench, coverage and mutants, the flow through placement with the floorplan
check, the scan shift and the early sign-off, equivalence of the placed
netlist, the clock trees, routing and GDS with the router marker and slack
check, the clock, flavour and utilization checks, equivalence and scan shift
of the routed netlist, both pictures, the ECO with its marker and slack,
banned-cell, macro, clock and flavour, equivalence and scan shift checks,
and the ECO's hand-off views, read back and checked.

``make signoff SIGNOFF_FLAGS=--release``
----------------------------------------

The target rebuilt the frozen layout and its ECO, ran ``signoff run
signoff/cce_slice.toml --release`` and ``signoff run
signoff/cce_slice_eco.toml --release``, then the project's checks of both
designs, and ended with ``signoff: exit 0`` after about 40 minutes. The
clone stood beside the locked limits, so ``lock`` compared them and passed.

Frozen design, ``build/signoff/cce_slice``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  bench        14 of 14 items passed, 80 s
   PASS  slack        45 of 45 items passed, 253 s
   PASS  lvs          7 of 7 items passed, 385 s
   PASS  clocks       16 of 16 items passed, 597 s
   PASS  gatesim      22 of 22 items passed, 626 s
   PASS  drc          3 of 3 items passed, 805 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 831 s
   PASS  faults       15 of 15 items passed, 119 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO, ``build/signoff/cce_slice-eco``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        45 of 45 items passed, 247 s
   PASS  frozen       4 of 4 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 465 s
   PASS  clocks       16 of 16 items passed, 546 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  faults       15 of 15 items passed, 114 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cce_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels

The excerpts leave out groups that passed in between; every group of both
runs passed or was not applicable for the reason printed (no antenna rules
in the kit, no ``[[rebuilt]]`` view, no hardened block inside, and no
``[frozen]`` table in the frozen design's own configuration). Both reports
say ``"release": true`` and ``signoff/pending`` is empty. ``record`` found
every figure of both runs equal to ``runs/signoff.csv``.

Sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - setup slack, ``func`` SS
     - +67.9 ps
     - +28.6 ps
   * - setup slack, ``func`` TT and FF
     - +221.7 and +277.6 ps
     - +204.4 and +271.8 ps
   * - output setup slack, ``shift`` SS
     - +1,452.3 ps
     - +1,436.9 ps
   * - hold slack, SS, TT and FF
     - +25.0, +17.1 and +10.0 ps
     - +26.9, +17.3 and +10.7 ps
   * - clock skew
     - 27.3 ps
     - 28.2 ps
   * - port skew
     - 11.1 ps
     - 12.3 ps
   * - clock slew (TT)
     - 34.0 ps
     - 34.8 ps
   * - IR drop, VDD and VSS
     - 1.64% and 1.64%
     - 1.64% and 1.64%
   * - power (SS, workload run)
     - 207.1 mW
     - 207.6 mW
   * - placed cells
     - 82,015
     - 85,867
   * - synthesized cells
     - 71,330
     - 71,330
   * - cell area
     - 11,229.8 um2
     - 11,579.1 um2
   * - wire length
     - 757,772 um
     - 766,049 um
   * - largest tile latency
     - 6,530 cycles
     - 6,530 cycles
   * - mutants caught, all and control
     - 93.3% and 85%
     - 93.3% and 85%
   * - line and branch coverage
     - 100% and 99.6%
     - 100% and 99.6%
   * - faults caught
     - 15 of 15
     - 15 of 15

The ECO's ``frozen`` figures: 7,527 cells added, 3,675 removed, 28,600
resized, 2,299 moved and 26,599 nets rerouted, with ports, pins, pin order
and outline unchanged. Paths through the memories rest on their typical-only
views, so the slack through them, the power and the IR drop are estimates.

Project checks
--------------

All passed in the same ``make signoff``:

======================= ===================================================
check                   result
======================= ===================================================
``check-floorplan``     10 passed: outline, utilization 63.6% at
                        placement, macros, zones, keep-outs, pin edges,
                        routing layers
``check-routed``        0 router markers, setup +61.4 ps, hold +8.8 ps
``check-route``         ``core_clk`` 311.1 ps insertion and 32.5 ps skew at
                        SS, ``axil_clk`` 302.0 and 1.4 ps; SLVT 7.15%;
                        utilization 61.92%; aspect 1.5001
``equivalence-routed``  equivalent to the RTL
``scan-shift-routed``   every bit of 8 chains
``four-state``          no control output unknown after the power-up
                        sequence
``eco-check-routed``    0 router markers, setup +10.8 ps, hold +10.8 ps
``eco-check-banned``    no banned instance (99 banned cells, 207,896 cell
                        instances)
``eco-compare-macros``  18 macros in their frozen places and orientations
``eco-check-route``     ``core_clk`` 317.3 ps and 32.8 ps at SS,
                        ``axil_clk`` 307.8 and 1.5 ps; SLVT 6.97%
``eco-equivalence``     equivalent to the RTL
``eco-scan-shift``      every bit of 8 chains
======================= ===================================================

``check-routed`` and ``eco-check-routed`` read the router's own timing, the
rest of the slack figures are sign-off's.
