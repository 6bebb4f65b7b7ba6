Himachal-CCE designs
====================

``cce_slice`` is built and signed off as eight designs. The frozen layout is
the RTL frozen since commit ``ccc063a`` (``NUM_BAR_ENGINES`` = 6), routed at
1,066.5 MHz by the scripts of commit ``7acce15``, which ``make`` rebuilds
exactly. The next five keep its outline, pins, pin order and macro places,
the compact design lays revision 3 out in a smaller outline with the
released pin order, and the wide index memory derivative puts revision 3's
bar indexes on two 256x256 macros in the compact design's slot. All seven
use the updated kit of the late kit update: wire capacitance
raised by 10% on M1 to M5 and 6% on M6 and M7, and 99 cells banned. The
releases that hold each design are listed in ``runs/releases.rst``.

===================== ================ ================================== =============
design                build            sign-off configuration             first release
===================== ================ ================================== =============
``cce_slice``         ``make gds``     ``signoff/cce_slice.toml``         1.0
``cce_slice-eco``     ``make eco``     ``signoff/cce_slice_eco.toml``     1.0
``cce_slice-1188``    ``make grade``   ``signoff/cce_slice_1188.toml``    1.1
``cce_slice-spare``   ``make spare``   ``signoff/cce_slice_spare.toml``   1.2
``cce_slice-rev2``    ``make rev2``    ``signoff/cce_slice_rev2.toml``    1.2
``cce_slice-rev3``    ``make rev3``    ``signoff/cce_slice_rev3.toml``    1.3
``cce_slice-compact`` ``make compact`` ``signoff/cce_slice_compact.toml`` 1.4
``cce_slice-mem256``  ``make mem256``  ``signoff/cce_slice_mem256.toml``  1.5
===================== ================ ================================== =============

Every stage of the flow restarts only when its inputs' content changed, and
results go to ``build/``. ``make signoff`` rebuilds all eight designs, runs
their whole sign-offs and the project's checks, and runs outside CI. The
synthesis, router, simulator and equivalence tools of each step are named
in ``tools/README.rst``.

Common commands
---------------

=============================== ==========================================
command                         what it does
=============================== ==========================================
``make cases``                  regenerate ``tests/cases`` from the model
``make bench``                  the thirteen bench runs on the released
                                RTL in Verilator, where ``axil``,
                                ``reset_core`` and ``reset_port`` fail
``make bench-simulator``        the same runs in the simulator
``make port-sources``           the released RTL with the register port
                                patch, in ``build/cce_slice_port/src``
``make port-bench``             every bench run on that copy
                                (``port-bench-released`` shows
                                ``reset_port`` failing on the released RTL,
                                ``port-bench-planted-release`` the release
                                assertion failing on a late release)
``make port-constraints``       the functional constraints with the
                                register port's core reset paths
                                (``check-port-constraints`` compares)
``make four-state``             control outputs and the divider after the
                                power-up reset, four states
``make kit-update``             the updated kit copy in ``build/kit``: ban
                                list and raised wire capacitance
``make power-breakdown``        sign-off's power by kind, group, unit,
                                flavour and macro (``POWER_DIR``, and
                                ``POWER_BEFORE`` to compare)
``make memory-duty``            each macro's enable duty and each gate's
                                open share in the workload run
``make signoff``                all eight designs, their whole sign-offs
                                and the project's checks
``make check-makefiles``        every makefile read with undefined
                                variables warned; any warning fails
``make model``                  the protocol models (outside CI)
=============================== ==========================================

Frozen layout
-------------

The frozen design is ``cce_slice`` at six bar engines on the kit as
installed. The picture ``doc/layout.png`` is its routed layout of commit
``7acce15`` (``make gds doc/layout.png``), with the clock pin at the
southwest corner. Its closure runs are in ``runs/closure_six.rst`` and the
engine count in ``runs/size_study.rst``.

=============================== ==========================================
command                         what it does
=============================== ==========================================
``make synth floorplan place``  the flow through placement
``make cts route gds``          clock trees, routing and the merged GDS
``make check-floorplan``        the placed design against the plan
``make check-routed``           router markers and slack against
                                ``signoff/pending``
``make check-route``            insertion and skew per domain at SS, TT and
                                FF, SLVT share and utilization
``make equivalence``            the placed netlist against the RTL
``make equivalence-routed``     the routed netlist against the RTL
``make scan-shift``             a shift through every scan chain
                                (``scan-shift-routed`` on the routed one)
=============================== ==========================================

ECO of the late kit update
--------------------------

The ECO design ``cce_slice-eco`` is the frozen layout after the late kit
update, taken by ECO on the frozen route in ``build/cce_slice_eco``. The same
ECO script adds 78 cells that hold the register port while the core is in
reset, the function of ``eco/port/rtl.patch``, so its RTL is the released
RTL with that patch (``make port-sources``, ``design_eco.json``) and its
functional constraints are ``constraints/cce_slice_port.func.sdc``. It is
the design that the chip integrates (``doc/integration.rst``). Its ports,
pin shapes, pin order and outline are kept by sign-off's ``frozen`` check,
and every macro is kept in place by ``make eco-compare-macros``. The kit
update is recorded in ``runs/kit_update.rst`` and the ECO in
``runs/eco_first.rst`` and ``runs/eco_final.rst``.

=============================== ==========================================
command                         what it does
=============================== ==========================================
``make eco``                    the ECO of the kit update on the frozen
                                route, in ``build/cce_slice_eco``
``make eco-check-banned``       no banned instance in the ECO netlist
``make eco-compare-macros``     every macro in its frozen place and
                                orientation
``make eco-check-routed``       router markers and slack of the ECO
``make eco-check-route``        insertion, skew and SLVT share of the ECO
                                under the updated RC
``make eco-equivalence``        the ECO netlist against the patched RTL
``make eco-scan-shift``         a shift through every chain of the ECO
=============================== ==========================================

Speed grade of 1,188 MHz
------------------------

The grade ``cce_slice-1188`` runs the ECO's RTL, the released RTL with the
register port patch, at 1,188 MHz in the same outline, pins and macro
places. ``core_clk`` runs at 1,188.0 MHz and the
register port at 594.0 MHz for a head with the 594 MHz pixel clock of the
television timing, with its bench and power at its own period
(``design_1188.json``, ``doc/plan.rst`` section Speed grade of 1,188 MHz).
Its ports, pin shapes, pin order and outline are kept to the ECO's by
sign-off's ``frozen`` check, and every macro is kept in place by ``make
grade-compare-macros``. Its closure took four recorded routes
(``runs/grade_closure.rst``). The picture ``doc/layout_1188.png`` is its
routed layout of commit ``2b69a92`` (``make grade doc/layout_1188.png``).

=============================== ==========================================
command                         what it does
=============================== ==========================================
``make grade``                  the 1,188 MHz grade through its GDS, in
                                ``build/cce_slice_1188`` (``grade-synth``
                                to ``grade-route`` stop earlier)
``make grade-constraints``      write the grade's functional constraints
                                from the released ones
                                (``check-grade-constraints`` compares)
``make grade-check-floorplan``  the grade's placed design against the plan
``make grade-check-routed``     router markers and slack of the grade
``make grade-check-route``      insertion and skew at SS, TT and FF, SLVT
                                share and utilization of the grade
``make grade-check-banned``     no banned instance in the grade's netlist
``make grade-compare-macros``   every macro of the grade in its released
                                place and orientation
``make grade-equivalence``      the grade's routed netlist against the RTL
``make grade-scan-shift``       a shift through every chain of the grade
=============================== ==========================================

Targets of the frozen layout, the ECO and the grade
---------------------------------------------------

The frozen layout's figures come from the release runs of commit
``5fbf178`` (``runs/release_1_1.rst``), which the release runs of 1.2 to
1.5 rebuilt to the same figures. The ECO's and the grade's come from their
runs with the register port's hold (``runs/port_reset.rst``): sign-off
figures from their whole ``signoff run --record`` runs, which rewrote
their rows of ``runs/signoff.csv``, and the project's figures from their
checks. The grade's first closure is in ``runs/grade_closure.rst``. The ECO
and the grade use the updated kit. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, and hold also at
FF. The SRAMs have a typical view only, so every figure through an SRAM,
and the IR drop, which rests on the stated macro power, is an estimate.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - frozen
     - ECO
     - grade 1,188 MHz
     - source
   * - ``core_clk`` period
     - 937.6 ps, the grade 841.75 ps
     - 937.6 ps
     - 937.6 ps
     - 841.75 ps
     - sign-off ``sdc`` and ``goals``
   * - tile latency, first pixel to last beat
     - 8,192 cycles
     - 6,530 cycles (worst of every run, the ``latency`` run's every-bar-miss,
       64-color and raw tiles included)
     - the same RTL
     - 6,530 cycles at the grade's period
     - sign-off ``bench`` (``bench_max_tile_latency_cycles``)
   * - setup slack, both modes
     - no negative slack
     - +67.9 ps at SS in ``func``, +1,452.3 ps in ``shift``
     - +38.3 ps at SS in ``func``, +1,385.9 ps in ``shift``
     - +34.7 ps at SS in ``func``, +1,484.2 ps in ``shift``
     - sign-off ``slack``
   * - hold slack, SS and FF, both modes
     - no negative slack
     - +10.0 ps at FF, +25.0 ps at SS
     - +10.7 ps at FF, +26.9 ps at SS
     - +14.0 ps at FF, +38.0 ps at SS
     - sign-off ``slack``
   * - insertion delay at SS
     - 380 ps on ``core_clk``, 450 ps through the divider
     - 311.1 ps and 302.0 ps
     - 317.3 ps and 307.9 ps
     - 328.1 ps and 302.9 ps
     - ``scripts/clock_report.tcl``
   * - skew per domain, every corner
     - 60 ps
     - 32.5 ps ``core_clk``, 1.4 ps ``axil_clk`` (SS, the worst)
     - 32.8 ps and 1.5 ps (SS)
     - 46.3 ps and 2.1 ps (SS)
     - ``scripts/clock_report.tcl``
   * - SLVT share of instances
     - 25%
     - 7.15%
     - 6.96%
     - 10.71%
     - ``scripts/slvt_share.tcl``
   * - static IR drop at SS
     - 3% per rail
     - 1.64% on each rail
     - 1.64%
     - 2.10% on VDD, 2.39% on VSS
     - sign-off ``ir``
   * - outline
     - 1.5 : 1 at 62% starting utilization, die at most 58,000 um2
     - die 292.302 x 196.290 um (57,376 um2), core 287.982 x 191.970 um,
       61.92% utilization after routing
     - identical (sign-off ``frozen``)
     - identical to the ECO (sign-off ``frozen``), 61.96% starting
       utilization of its own netlist
     - ``scripts/utilization.tcl``, sign-off ``goals``
   * - signal layers
     - M1 to M7, M8 and M9 for power
     - no signal wire above M7
     - the same
     - the same
     - sign-off ``routing``
   * - bar lookup without contention
     - 4 cycles
     - 4 cycles, by assertion in every bench run
     - the same RTL
     - the same RTL, at its period
     - bench
   * - size
     - about 82,000 placed cells
     - 71,330 synthesized and 82,015 placed as sign-off counts them
     - 85,943 placed
     - 70,928 synthesized and 83,694 placed
     - sign-off ``placement`` and ``size``
   * - banned cells of the kit update
     - none
     - (the frozen netlist holds 32,225 of 76 banned cells)
     - none
     - none
     - ``scripts/check_banned.py``
   * - macros, pins and outline
     - identical to the released ones
     -
     - identical to the frozen ones
     - identical to the ECO's
     - sign-off ``frozen``, ``scripts/compare_macros.py``

Spare base
----------

The spare base ``cce_slice-spare`` is the ECO layout with 64
clusters of spare cells added, ready for metal-only changes (``make spare``,
``doc/plan.rst`` section Spare cells, ``runs/spare_base.rst``). The picture
``doc/layout_spare.png`` shows the spare base with its clusters marked
(``make spare-picture``). The trial with spare-flop clock buffers, which
fails, is recorded in ``runs/spare_buffers.rst`` with its picture
``runs/spare_buffers.png``.

=============================== ==========================================
command                         what it does
=============================== ==========================================
``make spare``                  the spare base on the ECO's route, in
                                ``build/cce_slice_spare``
``make spare-check``            the spare clusters against the plan: count,
                                content, flavour, ties, leaves, clock
                                buffers, chains and reach of each kind
``make spare-picture``          the spare base with its clusters marked
                                (``doc/layout_spare.png``)
``make spare-buffers``          the trial with spare-flop clock buffers, in
                                ``build/cce_slice_spare_buffers``, with its
                                spare check, clock leaves against the
                                released ECO at SS, TT and FF
                                (``spare-check-leaves``) and tapped parents'
                                routes (``spare-check-parents``). It fails
                                (``runs/spare_buffers.rst``).
``make spare-check-routed``     router markers and slack of the spare base
                                (and ``spare-check-route``,
                                ``-check-banned``, ``-compare-macros``,
                                ``-equivalence``, ``-scan-shift`` as for the
                                ECO)
=============================== ==========================================

Revision 2
----------

Revision 2 ``cce_slice-rev2`` is a metal-only change on the spare base that
adds ``GLYPH_CONTROL`` at 0x01C (``doc/plan.rst`` section Revision 2). It is
wired from 68 spares, 3 of them flops, all within the clusters that the
spare check passes (``runs/rev2_eco.rst``, ``runs/port_reset.rst``). One of them, an ``OR2``, gates
the performed write that the new decodes read with the core reset, since
its RTL takes the register port patch after its own (``runs/port_reset.rst``). Its function and bench are
recorded in ``runs/rev2_function.rst``.

=============================== ==========================================
command                         what it does
=============================== ==========================================
``make rev2-sources``           copies of the RTL and testbench with the
                                patches of revision 2, in
                                ``build/cce_slice_rev2/src``
``make check-rev2-cases``       the revision's cases against the model
``make rev2-four-state``        the four-state check of the patched RTL
``make rev2``                   revision 2 as a metal-only change on the
                                spare base, in ``build/cce_slice_rev2``
``make rev2-compare``           every register's next state against the
                                patched RTL's synthesis
``make rev2-equivalence``       the revision's netlist against the patched
                                RTL (and ``rev2-check-routed``,
                                ``-check-route``, ``-check-banned``,
                                ``-compare-macros``, ``-scan-shift``)
=============================== ==========================================

Targets of the spare base and revision 2
----------------------------------------

Every figure in this section comes from the runs with the register port's
hold (``runs/port_reset.rst``): sign-off figures from each design's whole
``signoff run --record``, which rewrote its rows of ``runs/signoff.csv``,
and the project's figures from their checks. Power and IR drop rest on the
memories' typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - spare base
     - revision 2
     - source
   * - verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 30 groups
     - ``SIGNOFF PASS``, 30 groups
     - ``signoff run``
   * - setup slack at SS, ``func`` and ``shift``
     - no negative slack
     - +38.2 ps, +1,385.9 ps
     - +38.2 ps, +1,372.8 ps
     - sign-off ``slack``
   * - hold slack at FF and SS
     - no negative slack
     - +10.4 ps, +26.9 ps
     - +10.3 ps, +26.9 ps
     - sign-off ``slack``
   * - ``core_clk`` insertion and skew at SS
     - 380 ps, 60 ps
     - 318.2 ps, 33.6 ps
     - 320.4 ps, 34.2 ps
     - ``make spare-check-route``, ``make rev2-check-route``
   * - clock slew at TT
     - 60 ps
     - 49.4 ps
     - 49.9 ps
     - sign-off ``clocks``
   * - SLVT share
     - 25%
     - 6.87%
     - 6.87%
     - ``scripts/slvt_share.tcl``
   * - static IR drop at SS
     - 3% per rail
     - 1.72%
     - 1.67%
     - sign-off ``ir`` (estimate)
   * - power, workload at SS
     -
     - 207.8 mW
     - 204.7 mW with ``GLYPH_OFF`` at 0
     - sign-off ``power`` (estimate)
   * - tile latency
     - 8,192 cycles
     - 6,530 cycles
     - 6,530 cycles, and 6,008 in the glyph workload at either value
     - sign-off ``bench``
   * - cells kept
     - spare base: every released cell in place; revision 2: no cell
       added, moved or resized, fill included
     - 1,088 added (1,024 spares, 64 hold buffers), none moved or removed
     - none added, moved, removed or resized
     - sign-off ``frozen`` (``placement``, ``base_layers``)
   * - spares
     - 60 to 80 clusters, every cell within 25 um of a free spare of each
       kind
     - 64 clusters of 16; 13 kinds within 23.0 um, the flops within
       79.5 and 80.7 um and the TIELO within 79.6 um (listed miss, DR-38)
     - 68 spares used, 3 of them flops, 17 nets split for load
     - ``make spare-check``, ``runs/rev2_eco.rst``
   * - function
     - the specification of revision 2
     -
     - bench, coverage 100% of lines and 99.7% of branches, mutants 28 of
       30 and 17 of 20, 16 planted faults caught, equivalence with the
       patched RTL
     - sign-off, ``make rev2-equivalence``

Revision 2's metal change puts each split buffer beside the driver whose
loads it takes, a hold buffer where no buffer, ``AND2`` or ``OR2`` lies
within 30 um more (``runs/port_reset.rst``). The spare base's one miss is a project check's,
DR-38, and ``runs/releases.rst`` (section
Release 1.2) gives it in full. The spare flops and the TIELO of 35 east
clusters stand beside an ungated clock leaf, so a cell of the southeast
corner lies up to 80.7 um from the nearest spare flop. The check reports
the three rows of ``signoff/pending`` as pending and passes the rest.

Revision 3
----------

Revision 3 ``cce_slice-rev3`` is an all-layer spin that the chip can take
in place of revision 2. It has revision 2's function with ``ID`` at
0x4343_4503, a clock gate on each of the 18 memories, gates on three
register groups, and the spare cells placed with the design, in the
released ECO's outline, pins, pin order, macro places and grid
(``doc/plan.rst`` section Revision 3). Its RTL and bench are the released
ones with the patches of revision 2 and then revision 3
(``eco/rev3/rtl.patch``, ``eco/rev3/tb.patch``), and its RTL takes the
register port patch last, with the functional constraints of
``constraints/cce_slice_port.func.sdc``. The picture
``doc/layout_rev3.png`` (``make doc/layout_rev3.png``) was added with its
first layout in commit ``276f8b8``. Its runs are recorded in
``runs/rev3_function.rst``, ``runs/rev3_layout.rst`` and
``runs/rev3_power.rst``.

================================= ==========================================
command                           what it does
================================= ==========================================
``make rev3-sources``             copies of the RTL and testbench with the
                                  patches of revisions 2 and 3, in
                                  ``build/cce_slice_rev3/src``
``make rev3-bench``               every run of revision 3's bench
``make rev3-bench-planted-gate``  the bench's gate edge check, shown
                                  failing on a gate open under its test pin
                                  (``rev3-bench-planted-test-pin`` shows the
                                  clock check of sign-off's macro models
                                  failing on the same gate, and
                                  ``rev3-bench-macros`` runs the bench with
                                  those models)
``make rev3-four-state``          the four-state check of revision 3's RTL
``make rev3-compare-bench``       every bench run of both revisions on
                                  revision 2 and revision 3, each stream beat
                                  and register response compared with its
                                  cycle (``rev3-compare-bench-planted`` shows
                                  it failing on a planted delay)
``make rev3``                     revision 3 laid out anew through its GDS,
                                  in ``build/cce_slice_rev3``
                                  (``rev3-synth`` to ``rev3-route`` stop
                                  earlier)
``make rev3-check-route``         insertion and skew at SS, TT and FF with
                                  every macro clock pin, and SLVT share
``make rev3-spare-check``         the spare clusters placed with the design,
                                  and the 25 um reach of every kind
``make rev3-check-floorplan``     the placed revision against the plan (and
                                  ``rev3-check-routed``, ``-check-banned``,
                                  ``-compare-macros``, ``-equivalence``,
                                  ``-scan-shift``, ``-picture``)
================================= ==========================================

The figures below come from the run with the register port's hold
(``runs/port_reset.rst``): sign-off figures from ``signoff run --record`` of
``cce_slice-rev3``, which gives ``SIGNOFF PASS``, and the project's figures
from its checks. Power and IR drop rest on
the memories' typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - revision 3
     - source
   * - setup slack, ``func`` and ``shift`` at SS
     - no negative slack
     - +59.2 ps and +1,422.5 ps
     - sign-off ``slack``
   * - hold slack at FF and SS
     - no negative slack
     - +18.5 ps at FF (ECO +10.7 ps), +39.0 ps at SS
     - sign-off ``slack``
   * - insertion and skew, ``core_clk``, macro pins counted
     - 380 ps and 60 ps
     - 317.3 ps and 46.3 ps at SS, every macro clock pin inside the
       registers' spread at SS, TT and FF (within 23.2 ps of their median)
     - ``make rev3-check-route``
   * - clock slew at TT
     - 60 ps
     - 36.6 ps
     - sign-off ``clocks``
   * - power in the workload at SS
     - 180 mW
     - 159.4 mW (ECO 207.6 mW)
     - sign-off ``power`` (estimate, ``runs/rev3_power.rst``)
   * - static IR drop at SS
     - 3% per rail
     - 1.45% on VDD, 1.42% on VSS
     - sign-off ``ir`` (estimate)
   * - SLVT share of instances
     - 25%
     - 8.05%
     - ``scripts/slvt_share.tcl``
   * - spare reach, each of 16 kinds
     - 25 um from every placed cell
     - 22.7 um, 64 whole clusters
     - ``make rev3-spare-check``
   * - function against revision 2
     - every beat and response on the same cycle
     - 13 of 13 bench runs equal, the ``ID`` read aside
     - ``make rev3-compare-bench``
   * - outline, pins, pin order, macros
     - the released ECO's
     - identical
     - sign-off ``frozen``, ``make rev3-compare-macros``
   * - banned cells
     - none
     - none
     - ``make rev3-check-banned``

Revision 3's open items at release 1.3 (the surviving mutant 17, its later
clock tree and its 12 tree levels) are given in full in
``runs/releases.rst``, section Release 1.3. Mutant 17 is caught since
release 1.5, and the new run's tree arrives at 317.3 ps.

Compact outline
---------------

``cce_slice-compact`` is revision 3 laid out in the smaller slot of the
chip's next floorplan: revision 3's patched RTL and testbench byte for byte,
in a core of 4,920 sites by 656 rows (265.68 x 177.12 um, 1.5 : 1) and a die
of 270.00 x 181.44 um (48,988.8 um2 against the 49,000 um2 goal). Every pin
keeps its released edge and its place in the order along that edge, and the
macros, zones, grid feed points and spare grid are its own (``doc/plan.rst``
section Compact outline, ``doc/design_review.rst`` DR-45 to DR-49). Its flow
scripts are in ``flow/cce_slice_compact/``, and its sign-off configuration
``signoff/cce_slice_compact.toml`` includes the locked limits unchanged, with
no power window and nothing frozen. The picture ``doc/layout_compact.png``
(``make doc/layout_compact.png``) is drawn at revision 3's scale, so the two
pictures compare by size. Its runs are recorded in
``runs/compact_floorplan.rst``, ``runs/four_state_netlist.rst`` and
``runs/glyph_way2.rst``.

======================================= ==========================================
command                                 what it does
======================================= ==========================================
``make compact``                        the compact design through its GDS in
                                        ``build/cce_slice_compact``
                                        (``compact-synth`` to ``compact-route``
                                        stop earlier)
``make compact-compare-sources``        the copies of revision 3's RTL and
                                        testbench compared byte for byte
``make compact-check-floorplan``        the placed design against its own
                                        settings: outline, die, utilization,
                                        zones, pins and pin order, grid, chains
``make compact-check-floorplan-cross``  each outline's floorplan check run on the
                                        other's placed layout, which must fail
``make compact-zones``                  each zone's rows and cells, placed and
                                        routed (``scripts/zone_table.py``)
``make compact-check-route``            insertion, skew and every macro clock
                                        pin's arrival and slew at SS, TT and FF,
                                        and SLVT share
``make compact-spare-check``            the 64 spare clusters and the 25 um reach
                                        of every kind
``make compact-four-state``             the four-state check on the synthesized
                                        and routed netlists
                                        (``compact-four-state-planted`` shows it
                                        failing on a cut divider clear)
``make compact-check-routed``           router markers and slack (and
                                        ``compact-check-banned``,
                                        ``-equivalence``, ``-scan-shift``,
                                        ``-picture``)
``make handoff HANDOFF_DESIGN=compact`` its hand-off views, read back and
                                        checked
======================================= ==========================================

The figures below come from the run with the register port's hold
(``runs/port_reset.rst``): sign-off figures from ``signoff run --record`` of
``cce_slice-compact``, which gives ``SIGNOFF PASS``, and the project's
figures from its checks. Its clock stage gave the
clock pin of ``u_glyph_index.g_bank[2]`` a tree buffer of its own, since
the taps left it 31 ps early. Power, IR drop and slack through a memory
rest on the memories' typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - compact design
     - source
   * - die area
     - 49,000 um2
     - 48,988.8 um2 (270.00 x 181.44 um), core 1.5 : 1
     - sign-off ``goals``, ``make compact-check-floorplan``
   * - setup slack, ``func`` and ``shift`` at SS
     - no negative slack
     - +49.5 ps and +1,530.5 ps
     - sign-off ``slack``
   * - hold slack at FF and SS
     - no negative slack
     - +17.9 ps at FF, +38.0 ps at SS
     - sign-off ``slack``
   * - insertion and skew, ``core_clk``, macro pins counted
     - 380 ps and 60 ps
     - 328.7 ps and 35.2 ps at SS, 257.1 and 25.5 at TT, 219.1 and 24.4 at
       FF, every macro clock pin inside the registers' spread
     - ``make compact-check-route``
   * - clock slew at TT
     - 60 ps
     - 34.9 ps
     - sign-off ``clocks``
   * - power in the workload at SS
     - 180 mW (revision 3's goal)
     - 159.2 mW
     - sign-off ``power`` (estimate)
   * - static IR drop at SS
     - 3% per rail
     - 1.60% on VDD, 1.44% on VSS
     - sign-off ``ir`` (estimate)
   * - SLVT share of instances
     - 25%
     - 7.96%
     - ``scripts/slvt_share.tcl``
   * - spare reach, each of 16 kinds
     - 25 um from every placed cell
     - 22.7 um, 64 whole clusters
     - ``make compact-spare-check``
   * - function
     - revision 3's
     - RTL and testbench equal to revision 3's (32 files); routed netlist
       equivalent to the RTL; eight chains shift; both netlists known after
       reset
     - ``make compact-compare-sources``, ``-equivalence``, ``-scan-shift``,
       ``-four-state``
   * - pins
     - released edges and order
     - 71 west, 75 east, 128 south, in the released order
     - ``make compact-check-floorplan``
   * - banned cells
     - none
     - none
     - ``make compact-check-banned``

Wide index memories
-------------------

``cce_slice-mem256`` is revision 3 with each bar and short-bar pair of
256x128 macros replaced by one ``fakeram7_256x256``, 16 macros in all, in
the compact design's slot. Its RTL is revision 3's patched RTL with the
patch set in ``eco/mem256/`` applied after it (``make mem256-sources``), its
function and ``ID`` are revision 3's, cycle for cycle at every port and
every index access, and its testbench is revision 3's with a model of the
new macro beside it (``doc/plan.rst`` section Wide index memories,
``doc/design_review.rst`` DR-50 to DR-53). Its flow scripts are in
``flow/cce_slice_mem256/``, its constraints are the released ones with the
new macro among the derated memories (``make mem256-constraints``), and its
sign-off configuration ``signoff/cce_slice_mem256.toml`` includes the locked
limits unchanged, with no power window and ``[frozen]`` against the compact
design's final layout (ports, pins, pin order and outline). The picture
``doc/layout_mem256.png`` (``make doc/layout_mem256.png``) is drawn at the
compact picture's scale. Its runs are recorded in
``runs/mem256_floorplan.rst`` and ``runs/mutant_17.rst``, and its cases in
``tests/cases/mem256/README.rst``.

========================================= ==========================================
command                                   what it does
========================================= ==========================================
``make mem256``                           the derivative through its GDS in
                                          ``build/cce_slice_mem256``
                                          (``mem256-synth`` to ``mem256-route``
                                          stop earlier), with the RTL and bench
                                          copies that sign-off reads
``make mem256-bench``                     every run of revision 3's bench on the
                                          derivative in Verilator
``make mem256-bench-cases``               the bars, backpressure and lap runs on
                                          the cases of ``tests/cases/mem256``
                                          (``check-mem256-cases`` checks them
                                          against their generator)
``make mem256-faults``                    the four planted whole-set write faults,
                                          each of which must fail the case runs
``make mem256-compare-bench``             every bench run on revision 3 and on the
                                          derivative, compared at every beat,
                                          register response (the ``ID`` read
                                          included) and index access with its
                                          cycle (``mem256-compare-bench-planted``
                                          shows it failing on a glyph write a
                                          cycle late, which reaches no port)
``make mem256-bench-planted-lookup``      the bar lookup assertion failing every
                                          run on a lookup decided in its fifth
                                          cycle
``make mem256-bench-planted-test-pin``    the clock check of sign-off's macro
                                          models failing the workload on a tile
                                          buffer gate and on a 256x256 gate,
                                          each open under its test pin
``make mem256-four-state``                the RTL's control outputs after reset, in
                                          four states
``make mem256-check-floorplan``           the placed design against its own
                                          settings, macro count and kinds
                                          included (``-cross`` shows it rejecting
                                          the compact placement)
``make mem256-check-route``               insertion, skew, every macro clock pin's
                                          arrival and slew at SS, TT and FF, the
                                          tree's levels and the SLVT share
``make mem256-spare-check``               the 64 spare clusters and the 25 um reach
                                          of every kind
``make mem256-four-state-netlist``        the four-state check on the synthesized
                                          and routed netlists (``-planted`` shows
                                          it failing on a cut divider clear)
``make mem256-check-routed``              router markers and slack (and
                                          ``mem256-check-banned``,
                                          ``-equivalence``, ``-scan-shift``,
                                          ``-zones``, ``-judge``, ``-picture``)
``make handoff HANDOFF_DESIGN=mem256``    its hand-off views, read back and
                                          checked
========================================= ==========================================

The figures below come from the run with the register port's hold
(``runs/port_reset.rst``): sign-off figures from ``signoff run --record``,
which gives ``SIGNOFF PASS``, and the project's figures from the checks
above.
Power, IR drop and slack
through a memory rest on the memories' typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - derivative
     - source
   * - die area
     - 49,000 um2
     - 48,988.8 um2, the compact design's outline and pins
     - sign-off ``goals`` and ``frozen``
   * - setup slack, ``func`` and ``shift`` at SS
     - no negative slack
     - +40.7 ps and +1,564.9 ps
     - sign-off ``slack``
   * - hold slack at FF and SS
     - no negative slack
     - +18.3 ps at FF, +41.0 ps at SS
     - sign-off ``slack``
   * - insertion and skew, ``core_clk``, macro pins counted
     - 380 ps and 60 ps
     - 334.3 ps and 55.7 ps at SS, 261.2 and 44.7 at TT, 222.0 and 38.5 at
       FF, every macro clock pin inside the registers' spread, tree levels
       8 to 11
     - ``make mem256-check-route``
   * - clock slew at TT
     - 60 ps
     - 37.4 ps
     - sign-off ``clocks``
   * - power in the workload at SS
     - 180 mW
     - 157.9 mW
     - sign-off ``power`` (estimate)
   * - static IR drop at SS
     - 3% per rail
     - 1.63% on VDD, 1.58% on VSS
     - sign-off ``ir`` (estimate)
   * - SLVT share of instances
     - 25%
     - 4.37%
     - ``scripts/slvt_share.tcl``
   * - spare reach, each of 16 kinds
     - 25 um from every placed cell
     - 22.7 um, 64 whole clusters
     - ``make mem256-spare-check``
   * - function
     - revision 3's, cycle for cycle
     - every bench run equal to revision 3's at every beat, register response
       and index access; routed netlist equivalent to the RTL; eight chains
       shift; both netlists known after reset
     - ``make mem256-compare-bench``, ``-equivalence``, ``-scan-shift``,
       ``-four-state-netlist``
   * - banned cells
     - none
     - none
     - ``make mem256-check-banned``

Continuous integration
----------------------

``bash .ci/run`` runs its steps in nine chains, side by side where they do
not depend on each other, and prints each chain's log when it ends. Before
the chains it makes the kit copy, checks that no makefile names a variable
in a rule's targets or prerequisites before setting it
(``check-makefiles``), and makes the released RTL's copy with the register
port patch and synthesizes it, since several chains read both.

- Function, from the start: the model and the committed cases (the
  released cases must regenerate byte for byte), the revision's cases, the
  four-state check, the bench runs on the patched copy (and ``reset_port``
  failing on the released RTL, and the release assertion failing on a core
  release two cycles late), ``signoff run --only
  lock,design,bench,coverage,mutants`` on the frozen design, whose listed
  misses leave it open, sign-off's design and bench checks of the grade at
  its period, the
  patched copies of revisions 2 and 3, their four-state checks, sign-off's
  design and bench checks of revisions 2 and 3, revision 3's bench with its
  gate edge check and with the macro models (and each failing on a gate
  open under its test pin), and every bench run of both revisions compared beat by beat (and
  the comparison failing on a planted one-cycle delay).
- The derivative's function, beside it: its patched RTL and testbench, its
  cases against their generator, its four-state check, sign-off's design
  and bench checks, every bench run and the case runs, the planted
  whole-set write faults (each must fail), every bench run compared with
  revision 3 at the ports and every index access (and the comparison
  failing on an index access a cycle late), the bar lookup assertion
  failing every run on a lookup decided in its fifth cycle, and the macro
  models failing the workload on gates open under their test pins.
- Layout, beside them: the flow at full size through placement, the placed
  design against the floorplan, a shift through every scan chain,
  ``signoff run --early`` on the placed DEF and the placed netlist proved
  equal to the RTL. Then come the clock trees, routing and the merged GDS, a
  router marker or negative slack that ``signoff/pending`` does not list,
  the clock, flavour and utilization checks, the routed netlist proved equal
  and shifted through, and its picture. Last come the ECO of the late kit
  update and its marker, slack, banned-cell, macro, clock and flavour
  checks.
- Once the ECO is routed, five chains run side by side:

  - the ECO's equivalence, scan shift and hand-off views;
  - revision 3: placement with the floorplan check and ``signoff run
    --early``, routing, then its marker and slack, clock with every macro
    clock pin, flavour, spare cluster, banned-cell, macro, equivalence and
    scan shift checks;
  - the compact design: the copies of revision 3's RTL and testbench
    compared, placement with its floorplan check and ``signoff run
    --early``, routing, then its marker and slack, clock with every macro
    clock pin, flavour, spare cluster, banned-cell, equivalence, scan shift
    and netlist four-state checks (and the four-state check failing on a
    cut divider clear), then the derivative: its constraints against the
    released ones, placement with its floorplan check and ``signoff run
    --early``, routing and the routed ECO, then its marker and slack, clock
    with every macro clock pin and the tree's levels, flavour, spare
    cluster, banned-cell, equivalence, scan shift and netlist four-state
    checks;
  - the grade: constraints, placement with the floorplan check and
    ``signoff run --early``, routing, then its marker and slack, clock,
    flavour, banned-cell, macro, equivalence and scan shift checks and its
    picture;
  - the spare base (its ECO, marker and slack, spare cluster, clock and
    flavour, banned-cell, macro, equivalence and scan shift checks),
    followed by revision 2 (the patched RTL's synthesis and its changed
    registers, the metal-only change, its marker and slack, clock and
    flavour, banned-cell, macro, register next-state, equivalence and scan
    shift checks).

Last, each outline's floorplan check is run on the other's placement, and
the derivative's on the compact placement, each of which must fail. It
prints ``N passed, N failed`` over every chain. On a fresh clone of commit
``be19685`` with an empty home folder it passed 126 steps in 2,808 s,
beside ``make signoff`` in another clone (``runs/clean_signoff.rst``). On a
fresh clone of commit ``e035beb`` it passed 125 steps in 2,580 s. At release 1.5 (commit ``81f6c99``) it passed 116 steps
in 1,860 s on a fresh clone with an empty home folder, beside the release's
whole sign-off in another clone. At release 1.4 (commit ``536806b``) it passed 92 steps in
1,333 s.

Hand-off views
--------------

``make handoff`` builds the ECO design first if it is not up to date, then
writes its views into ``build/handoff/eco``:

- ``cce_slice.gds``;
- the LEF abstract ``cce_slice.lef``;
- timing models ``cce_slice_SS.lib``, ``cce_slice_TT.lib`` and
  ``cce_slice_FF.lib``, each written by its own run with that corner alone;
- the final netlist ``cce_slice.v``;
- parasitics ``cce_slice_SS.spef``, ``_TT`` and ``_FF``;
- the constraints ``cce_slice.func.sdc`` and ``cce_slice.shift.sdc``;
- the scan chain list ``cce_slice.scan_chains.txt`` (instances in order
  from ``scan_in``, with the lockup latch);
- the routed database ``cce_slice.odb``.

``make handoff HANDOFF_DESIGN=frozen`` does the same for the frozen design
into ``build/handoff/frozen``, and ``make handoff HANDOFF_DESIGN=1188`` for
the grade into ``build/handoff/1188``. ``HANDOFF_DESIGN=spare``,
``HANDOFF_DESIGN=rev2``, ``HANDOFF_DESIGN=rev3``,
``HANDOFF_DESIGN=compact`` and ``HANDOFF_DESIGN=mem256`` do it for the spare
base, revision 2, revision 3, the compact design and the derivative. The functional constraints bound the reset
pins only to the six register pins that they reach, so they take about 113
kB instead of 6.4 MB (``runs/handoff_compact.rst``). Each view is read back
and checked, and the logs are in ``logs`` beside them (for example
``build/handoff/eco/logs``). None of the views
is committed. ``doc/integration.rst`` is the guide for the chip team.
