Late kit update ECO, first runs
===============================

The ECO takes the late kit update (``kit_update.rst``) on the frozen routed
database. ``eco/eco.tcl`` reads the route of the frozen flow, replaces every
banned instance, repairs slew, load, setup and hold under the updated RC in
both modes at SS and FF, routes what changed, fills the rows and writes
``route/`` of its own build folder. The frozen flow's ``finish.tcl`` and GDS
merge then write ``final/``. Macros, pins and the outline are not touched.

The ECO was developed on ``build/dev6``, a routed six-engine run of the frozen
RTL and flow (RTL of ``ccc063a``), into ``build/eco9/dev6_eco2``::

  make eco FLOW_BUILD=build/dev6 ECO_BUILD=build/eco9/dev6_eco2 ECO_START=$PWD/build/dev6/route/cce_slice.odb

It was then run on a copy of the frozen route as the frozen flow had left it
at that time (``build/eco9/frozen_snap``), into ``build/cce_slice_eco``. The
ECO takes about 50 s on 8 threads pinned to cores 0 to 7, and 65 s with the
final views and the GDS merge.

Replacing the banned cells
--------------------------

The frozen layout of ``build/dev6`` holds 31,864 banned instances of 75 cells
out of 92,029 cells (fill aside). Two rules replace them:

- A banned cell whose function has an allowed drive in the same flavour is
  resized to the narrowest one, in place: 28,184 cells, among them 14,587
  ``OAI22xp33`` to ``OAI22xp5``, 4,279 ``INVxp33`` to ``INVxp67``, 4,072
  ``AOI22xp33`` to ``AOI22xp5``, 2,147 ``NOR2xp33`` to ``NOR2xp67``, and
  ``NAND2``, ``OAI21``, ``AOI21``, ``NAND3``, ``O2A1O1I`` and ``NOR3``.
- Any other banned cell is rebuilt from allowed cells by its input groups, as
  ``ban_rules.tsv`` gives them. Each group of three becomes an ``AND3x1``
  (AOI) or ``OR3x1`` (OAI) whose output takes the group's place, and the
  reduced function goes on the matching ``NOR2``, ``NOR3``, ``NAND2``,
  ``NAND3``, ``AOI21``, ``AOI22``, ``AOI211``, ``AOI221`` or their OAI twins.
  Three groups of two (``AOI222xp33``, ``OAI222xp33``) first give one group to
  an ``AND2x2`` or ``OR2x2``, and ``A2O1A1Ixp33`` becomes an ``AO21x1`` into a
  ``NAND2xp5``. This rebuilt 3,680 cells with 7,457 new ones, among them
  1,497 ``AOI32``, 886 ``OAI322``, 579 ``OAI32``, 156 ``AOI321`` and 151
  ``AOI322xp5``.

New cells stand where the banned one stood. Every cell whose master and place
are unchanged is then locked for the detailed placer, so that only the new
and the grown cells move (3.7 um at most).

Repair and route
----------------

With the new cells on the updated global routes, setup at SS was -55.3 ps,
with 150 endpoints below the 15 ps aim, from the extra stage of the rebuilt
cells and the larger input load of the resized ones. Setup repair aims 15 ps past zero and
needed 171 resizes and 21 pin swaps for it. ``repair_design`` resized 9
cells and added 2 buffers, and hold repair added 94 buffers to keep 10 ps of
margin:

.. code-block:: text

          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -55.318 |    -3008.1 |    150 | g_engine\[5\].u_bar_engine.request_row\[1\]$_DFFE_PP_/D
      final |       0 |     171 |        0 |      0 |    21 |    +0.0% |   21.348 |        0.0 |      0 | u_residual_coder.acc_long_q\[2\]$_DFFE_PP_/D

Three changes came from the first runs:

- The first run repaired setup with the default moves. It resized 11,520
  cells (8,242 of them to another flavour), rebuilt 82 cones of logic and
  ended at +8.7 ps. Setup repair now runs with ``-few_cells -skip_remap``, so
  it touches failing paths alone and keeps the logic's structure, and with
  ``-skip_cell_moves -skip_placing_again``, so it moves nothing.
- The ban's edits come before the first incremental global route, so the
  wires of resized cells stay and the detailed router keeps those that still
  reach their pins cleanly. A run that took the wires off every net of a
  changed cell rerouted 47,931 nets against 26,511, both with no router marker
  and a clean sign-off routing check, and ended 6.9 ps better at SS (sign-off
  +26.2 ps against +19.3 ps).
- Without a setup margin, the ECO of the frozen route ended at +6.8 ps on the
  global routes and at -2.2 ps once routed and extracted, while that of
  ``build/dev6`` gained 4 ps in the same step. With the 15 ps margin both end
  at +15.1 and +18.8 ps on the router's extraction.

Results
-------

Sign-off's ``frozen`` check compares the final DEF with the frozen one, and
``eco/eco.tcl`` reports the rest:

=============== ========== ============
figure          build/dev6 frozen route
=============== ========== ============
cells added     7,553      7,529
cells removed   3,680      3,684
cells resized   28,314     28,448
cells moved     2,343      2,309
nets rerouted   26,589     26,761
router markers  0          0
cell area (um2) 35,743     35,739
SLVT share      3.06%      4.29%
=============== ========== ============

Cells added are the rebuilt cells' new ones and the repair buffers. Cells
resized are the ban's and the repair's. Ports, pin shapes, pin order and the
outline are unchanged. The check was also run with ``placement`` kept, and
failed on 6,019 changes, the 3,680 rebuilt cells and 2,339 moved ones (a run
without the setup margin)::

  fail placement: 6019 changes: _073788_ (was 126.09 73.71 MX, is 126.414 73.71 MX), ...

An ``except`` list would name thousands of instances, and other names in
each run, so ``placement`` stays out of ``[frozen]``. ``make
eco-compare-macros`` holds every macro to its frozen place and orientation
instead (``scripts/compare_macros.py``). It passed on both ECOs:

.. code-block:: text

  18 macros of fakeram_256x128 fakeram_256x64 in build/dev6/final/cce_slice.def, 18 in build/eco9/dev6_eco2/final/cce_slice.def
  PASS 18 macros in their frozen places and orientations

On a copy of an ECO DEF with ``u_stream_packer.g_fifo_bank[0]`` moved one
macro grid step (0.432 um) east it failed with exit 1:

.. code-block:: text

  u_stream_packer.g_fifo_bank\[0\].u_sram.u_macro frozen ('fakeram_256x64', 273024, 54000, 'N'), now ('fakeram_256x64', 273456, 54000, 'N')
  FAIL 1 macros differ

Worst slack in ps on ``build/dev6`` by mode and corner, from the router's
extraction (the ECO's own report) and from sign-off's:

============== ======= =========== ========== ========== ====== ======
slack (ps)     source  frozen      frozen     ECO        RC     ECO
                       platform RC updated RC updated RC change change
============== ======= =========== ========== ========== ====== ======
func setup SS  router  +54.2       +37.4      +15.1      -16.8  -22.3
func setup SS  signoff +68.9       +53.9      +23.6      -15.0  -30.3
func setup TT  signoff +197.6      +194.0     +179.1     -3.6   -14.9
func setup FF  router  +257.9      +254.6     +247.5     -3.3   -7.2
func setup FF  signoff +267.3      +264.5     +257.1     -2.8   -7.4
func hold SS   router  +32.4       +32.4      +26.6      +0.1   -5.8
func hold SS   signoff +32.1       +32.3      +26.6      +0.2   -5.7
func hold TT   signoff +18.8       +19.3      +18.5      +0.5   -0.8
func hold FF   router  +10.6       +10.9      +11.1      +0.3   +0.2
func hold FF   signoff +9.9        +10.1      +11.1      +0.2   +1.0
shift setup SS signoff +1,496.7    +1,481.9   +1,480.8   -14.8  -1.1
shift setup FF signoff +1,704.9    +1,696.1   +1,695.3   -8.8   -0.8
shift hold FF  signoff +9.9        +10.1      +11.1      +0.2   +1.0
============== ======= =========== ========== ========== ====== ======

Sign-off figures of the frozen layout come from ``--only slack`` runs of
``signoff/cce_slice.toml`` (platform rules) and ``signoff/cce_slice_eco.toml``
with ``-D ECO_BUILD=build/dev6`` (updated rules). Paths through the memories
rest on their typical-only timing views, so those figures are estimates.

Sign-off subsets of ``signoff/cce_slice_eco.toml`` on the ECO of
``build/dev6`` (``-D FLOW_BUILD=build/dev6 -D ECO_BUILD=build/eco9/dev6_eco2``):

========================================== ===================================
check                                      result
========================================== ===================================
frozen (ports, pins, pin_order, outline)   PASS, 4 of 4
slack                                      PASS, 45 of 45
clocks                                     PASS, 16 of 16 (skew 34.9 ps,
                                           latency 286 ps, slew 36.4 ps)
electrical                                 PASS, 13 of 13
routing                                    PASS, 6 of 6, no marker
drc                                        PASS, 3 of 3
lvs                                        PASS, 7 of 7
========================================== ===================================

placement, macros and structure passed on the run without the setup margin.

The project's own checks of the same ECO:

======================================= ==========================================
check                                   result
======================================= ==========================================
``make eco-check-banned``               PASS, no banned instance
``make eco-equivalence``                EQUIVALENT (exit 0), 30 s
``make eco-scan-shift``                 PASS, every chain
``make eco-check-route``, SS            core_clk insertion 320.7 ps, skew 39.6 ps
                                        (frozen layout, updated RC: 320.3, 39.7)
``make eco-check-route``, SLVT share    3.06% (frozen 3.05%)
======================================= ==========================================

``scripts/check_banned.py`` failed with exit 1 on the frozen netlist
``build/cce_slice/final/cce_slice.v`` of the same RTL and flow:

.. code-block:: text

     14147 OAI22xp33_ASAP7_75t_R, first _074228_
      4137 INVxp33_ASAP7_75t_R, first _073786_
      3963 AOI22xp33_ASAP7_75t_R, first _074235_
  FAIL 31864 banned instances of 75 cells

The clock report reads the platform folder for its RC, so ``make
eco-check-route`` points ``FLOW_HOME`` at the kit copy in ``build/kit/flow``,
whose ``setRC.tcl`` and rules are the updated ones.

ECO of the frozen route
-----------------------

The frozen route in ``build/eco9/frozen_snap`` holds 32,018 banned instances
of 76 cells, of which 28,334 were resized and 3,684 rebuilt.
Its ECO in ``build/cce_slice_eco`` passed sign-off's frozen, slack, clocks,
electrical and routing checks, and the project's banned-cell, macro,
equivalence, scan shift, clock and flavour checks. Worst slack in ps:

============== ======= ========== ========== ======
slack (ps)     source  frozen     ECO        ECO
                       updated RC updated RC change
============== ======= ========== ========== ======
func setup SS  router  +40.1      +18.8      -21.3
func setup SS  signoff +56.9      +35.5      -21.4
func setup TT  signoff +204.8     +183.8     -21.0
func setup FF  signoff +261.4     +259.4     -2.0
func hold SS   signoff +24.1      +21.0      -3.1
func hold TT   signoff +11.7      +9.9       -1.8
func hold FF   router  +11.8      +12.1      +0.3
func hold FF   signoff +2.1       +0.5       -1.6
shift setup SS signoff +1,392.7   +1,391.4   -1.3
shift setup FF signoff +1,652.8   +1,652.2   -0.6
shift hold FF  signoff +2.1       +0.5       -1.6
============== ======= ========== ========== ======

Hold at FF is thin in the frozen layout already. Its worst path runs from
``s_axis_pix_tuser[0]`` through an inverter and an ``OAI22`` to
``u_pixel_in.buffer_desc[36]``, and the ECO's resize of that ``OAI22xp33`` to
``OAI22xp5`` took 1.6 ps off it. The router's session puts this path at
+15.2 ps, because it sets the port's delay from a later reference clock
arrival than sign-off does (179.1 ps against 168.0 ps at FF), so the ECO's
hold repair does not see it.

What was not checked
--------------------

Sign-off's ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``grid``, ``ir``,
``power`` and the project group were not run on either ECO, and drc and lvs
were not run on the ECO of the frozen route. The ECO itself repairs at SS and
FF alone. Sign-off has no setting for the layer RC, since it extracts every
net with the ``rcx`` rules of its corners, and the updated layer RC serves the
ECO's own estimates on the global routes.

The first ``make eco`` on ``build/dev6`` also reran that folder's floorplan,
placement, clock tree and route stages, because its floorplan stamp no longer
matched. They gave the same route (same DEF size, setup +54.2 ps, hold
+10.6 ps, no marker). Later runs give ``ECO_START`` as an absolute path,
which no rule of the flow builds.
