Releases
========

A release of ``cce_slice`` is a commit of ``main``. Fresh clones of that
commit passed CI (``bash .ci/run``) and ``make signoff
SIGNOFF_FLAGS=--release``, each in its own clone with no ``build/`` folder.
You take a release by its commit, for example ``git checkout 81f6c99`` for
release 1.5. Each design that a release holds is described in
``doc/designs.rst``.

======= =========== ============================================ =========================
release commit      designs signed off                           runs
======= =========== ============================================ =========================
1.0     ``0e45ee6`` ``cce_slice`` (frozen), ``cce_slice-eco``    ``runs/release.rst``
1.1     ``5fbf178`` those of 1.0 and ``cce_slice-1188``          ``runs/release_1_1.rst``
1.2     ``dc00e5c`` those of 1.1, ``cce_slice-spare`` and        ``runs/release_1_2.rst``
                    ``cce_slice-rev2``
1.3     ``d469718`` those of 1.2 and ``cce_slice-rev3``          ``runs/release_1_3.rst``
1.4     ``536806b`` those of 1.3 and ``cce_slice-compact``       ``runs/release_1_4.rst``
1.5     ``81f6c99`` those of 1.4 and ``cce_slice-mem256``        ``runs/release_1_5.rst``
======= =========== ============================================ =========================

Release 1.0
-----------

Release 1.0 is commit ``0e45ee6``. From a fresh clone of it, CI passed all
25 steps in 983 s, and ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the
frozen layout and its ECO and gave ``SIGNOFF PASS`` on both at the release
bars (30 groups for ``signoff/cce_slice.toml``, 31 for
``signoff/cce_slice_eco.toml``) with every project check passing. The
figures come from these runs of ``0e45ee6`` (``runs/release.rst``), and
``signoff/pending`` was empty.

Signed off at release 1.0 (``SIGNOFF PASS`` with ``--release``, every
project check passing):

- the frozen design, ``cce_slice`` at six bar engines on the kit as
  installed (``signoff/cce_slice.toml``);
- the ECO design, the same layout after the late kit update, which the chip
  integrates (``signoff/cce_slice_eco.toml``). Its ports, pin shapes, pin
  order and outline are kept by sign-off's ``frozen`` check, and every macro
  is kept in place by ``make eco-compare-macros``.

The hand-off views of either design come from ``make handoff``
(``doc/designs.rst`` section Hand-off views), and ``doc/integration.rst`` is
the chip team's guide. Also closed at this release were the specification
(``doc/interface.rst``), the plan and its review table (``doc/plan.rst``,
``doc/design_review.rst``), the bench (eleven runs in Verilator and in the
simulator, 15 planted faults caught), the size study
(``runs/size_study.rst``), the closure runs (``runs/closure_six.rst``), the
kit update (``runs/kit_update.rst``) and the ECO (``runs/eco_first.rst``,
``runs/eco_final.rst``).

Open when release 1.0 was declared (commit ``e9dbd60``), none of which
fails a check:

- Hold at FF is +10.0 ps in the frozen layout and +10.7 ps after the ECO,
  on register-to-register scan data paths in a bar engine and in the band
  emitter. The margin is thin for flat timing at the top, which can read a
  few ps less.
- Slack through the memories, power and IR drop rest on the memories'
  typical-only view (one timing view with a 10% derate, and the stated
  power), so those figures are estimates.
- The four-state check holds the control outputs and the divider after the
  power-up sequence, not every register of the design. A version over every
  register took more than an hour and was not kept.
- The hand-off's timing models leave out the bound on the reset pins, so the
  chip sees one-cycle checks on them, and the functional SDC is 6.4 MB,
  since it bounds the reset pins to each register by name
  (``doc/integration.rst``).
- The ECO's hold repair sets port delays from a later clock arrival at FF
  than sign-off does, so it can miss a port hold path that sign-off sees.
  None fails at the release.
- The review rows DR-26 to DR-32 of ``doc/design_review.rst`` were written
  with the closure and have not been through a separate review.

Release 1.1
-----------

Release 1.1 is commit ``5fbf178``. From fresh clones of it, CI passed all 38
steps in 1,624 s, and ``make signoff SIGNOFF_FLAGS=--release`` gave
``SIGNOFF PASS`` on the frozen layout, its ECO and the 1,188 MHz grade with
every project check passing and each ``record`` equal to
``runs/signoff.csv`` (``runs/release_1_1.rst``). The figures of these three
designs in the README and in ``doc/designs.rst`` come from these runs of
``5fbf178``.

Signed off at release 1.1 (``SIGNOFF PASS`` with ``--release``, every
project check passing), beside the two designs of release 1.0, which rebuilt
to the same figures:

- the 1,188 MHz grade (``signoff/cce_slice_1188.toml``, ``doc/plan.rst``
  section Speed grade of 1,188 MHz). It runs ``core_clk`` at 1,188.0 MHz and
  the register port at 594.0 MHz for a head with the 594 MHz pixel clock of
  the television timing, with its bench and power at its own period
  (``design_1188.json``). Its ports, pin shapes, pin order and outline are
  kept to the ECO's by sign-off's ``frozen`` check, and every macro is kept
  in place by ``make grade-compare-macros``.

The grade's closure took four recorded routes (``runs/grade_closure.rst``).
The clock stage repairs on global routes instead of the placement estimate,
hold repair keeps a setup margin so that hold delays go on short branches,
the port budgets' reference pins are chosen on estimated and then extracted
wires, and the last hold buffers go in on the extracted route. ``make
handoff HANDOFF_DESIGN=1188`` writes and checks its views, the hand-off
constraints of every design are compact from this release on
(``runs/handoff_compact.rst``), and ``doc/integration.rst`` covers the
grade.

Open at release 1.1, none of which fails a check:

- Slack through the memories, power and IR drop rest on the memories'
  typical-only view (one timing view with a 10% derate, and the stated
  power), so those figures are estimates.
- The four-state check holds the control outputs and the divider after the
  power-up sequence, not every register of the design. A version over every
  register took more than an hour and was not kept.
- Hold at FF is +10.0 ps in the frozen layout and +10.7 ps after the ECO, on
  register-to-register scan data paths. The grade keeps +18.4 ps. The margin
  of the released designs is thin for flat timing at the top, which can read
  a few ps less.
- The hand-off's timing models leave out the bound on the reset pins, so the
  chip sees one-cycle checks on them (``doc/integration.rst``).
- The ECO's hold repair sets port delays from a later clock arrival at FF
  than sign-off does, so it can miss a port hold path that sign-off sees.
  None fails. The grade's flow chooses its reference pins on the estimated
  and extracted wires. On its final route it read the two port hold paths
  compared at FF within 0.6 ps of sign-off, but on an earlier route sign-off
  read a scan input path 8.6 ps worse than the flow, from a net that its
  extraction gives 11% less capacitance. The flow therefore aims its last
  hold repair 16 ps past zero (``runs/grade_closure.rst``).
- Sign-off's ``rtl`` check left 7 to 9 of 44,143 compare points, registers
  of the glyph matcher's signature and glyph value, to 20,000 random cycles
  instead of a proof in each design (a note, not a failure).
- The review rows DR-26 to DR-32 of ``doc/design_review.rst`` were written
  with the closure and have not been through a separate review.

Release 1.2
-----------

Release 1.2 is commit ``dc00e5c``. From fresh clones of it, CI passed all
60 steps in 1,277 s, and ``make signoff SIGNOFF_FLAGS=--release`` gave
``SIGNOFF PASS`` on all five designs at the release bars, with ``record``
equal in each and every project check passing. The hand-off views of the
spare base and revision 2 passed their read-backs (``runs/release_1_2.rst``).

The figures of the spare base and revision 2 come from these runs of
``dc00e5c``. Sign-off's figures are those of ``signoff run --release`` on
each design, which equal the recorded rows in ``runs/signoff.csv``, and the
project's figures come from the checks that the same ``make signoff`` ran.
The earlier runs of commit ``6171683`` gave the same figures. The three
designs of release 1.1 rebuilt to the figures of ``5fbf178``, with
``record`` passing. Power and IR drop rest on the memories' typical-only
view and are estimates.

Signed off at release 1.2, beside the three designs of release 1.1, which
rebuilt to their figures:

- revision 2 (``signoff/cce_slice_rev2.toml``), with every locked limit and
  every project check, and no base layer changed;
- the spare base (``signoff/cce_slice_spare.toml``), with every locked limit
  and every project check but the reach of its spare flops and TIELO
  (DR-38).

Both release runs passed every group, ``record`` included. Revision 2 is
wired from 63 spares, 3 of them flops, all within the clusters that the
spare check passes (``runs/rev2_eco.rst``).

Open at release 1.2:

- DR-38, the spare base's one miss, is a project check's. It is listed in
  ``signoff/pending`` as the rows ``spare_reach_flop0``,
  ``spare_reach_flop1`` and ``spare_reach_tielo``. The spare flops and the
  TIELO of 35 east clusters stand beside an ungated clock leaf, so a cell of
  the southeast corner lies up to 80.7 um from the nearest spare flop
  against 25 um. Four recorded runs kept them in their clusters
  (``runs/spare_base.rst``). The best met the reach (24.3 um) and took
  77.1 ps of clock slew at TT against 60 ps, because every leaf in the east
  is a ``BUFx6f`` and the spare base may add no clock buffer and resize no
  released cell. Five recorded attempts with spare-flop clock buffers met
  the reach only by breaking sign-off's clock slew limit and the 2 ps bound
  on the released clock leaves (``runs/spare_buffers.rst``). The spare check
  reports the three items as pending and passes the rest. Sign-off does not
  read the rows.

Release 1.3
-----------

Release 1.3 is commit ``d469718``. It adds revision 3
(``cce_slice-rev3``, ``make rev3``), an all-layer spin that the chip can
take in place of revision 2. Revision 3 has revision 2's function with
``ID`` at 0x4343_4503, a clock gate on each of the 18 memories and on three
register groups, and the spare cells placed with the design. It is laid out
anew in the released ECO's outline, pins, macro places and grid, and takes
158.9 mW in the workload against 207.6 mW (estimate). Beside it stand the
five designs of release 1.2, which rebuilt to their recorded figures. These
are the frozen layout of commit ``7acce15`` at 1,066.5 MHz (RTL frozen
since ``ccc063a``, ``NUM_BAR_ENGINES`` = 6), its ECO, which takes the late
kit update, the 1,188 MHz grade (``make grade``), the spare base (``make
spare``) and revision 2 (``make rev2``), a metal-only change on the spare
base that adds ``GLYPH_CONTROL`` at 0x01C.

From fresh clones of ``d469718``, CI passed all 78 steps in 982 s. ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt all six designs and gave
``SIGNOFF PASS`` on each at the release bars (30 groups for the frozen
layout, 31 for each of the others), with ``record`` equal to
``runs/signoff.csv`` in all six, and passed every project check. The
hand-off views of revision 3 were built and checked in that clone
(``runs/release_1_3.rst``). Revision 3's figures come from these runs of
``d469718`` and equal those of run ``a4`` (``runs/rev3_layout.rst``), whose
final DEF the release rebuilt byte for byte. The release runs of 1.2 and
1.3 rebuilt the frozen layout, its ECO and the grade to the figures of
``5fbf178``, with ``record`` passing in each.

Signed off at release 1.3, beside the five designs of release 1.2, which
rebuilt to their figures: revision 3 (``signoff/cce_slice_rev3.toml``),
with every locked limit, the power goal of 180 mW and every project check.

Open at release 1.3:

- DR-38 stands in ``signoff/pending`` with its three rows, as in release
  1.2. The spare base's spare flops and TIELO of the east clusters stand
  beside their ungated clock leaves, up to 80.7 um from a cell of the
  southeast corner against 25 um (``runs/spare_buffers.rst``). Revision 3,
  whose spare flops are sinks of the tree from the start, meets the reach
  (22.7 um at most).
- In revision 3, sign-off's ``mutants`` leave mutant 17 (a memory gate's
  test pin inverted, so that gate passes every edge) alive, because the
  ports show nothing of it and sign-off's bench may not bind a checker into
  the design. The revision's own bench catches it with a gate edge check
  (``make rev3-bench-planted-gate``, and a fault of the configuration). The
  gate-level runs carry neither that check nor the wrappers' assertions,
  which synthesis drops, so a missed edge shows there only as wrong data.
- The macro clock pins lie inside revision 3's own ``core_clk`` spread at
  every corner, but its tree arrives about 30 ps later than the released
  ECO's (348.0 ps against 317.3 ps at SS, within 380 ps), so they do not lie
  inside the released ECO's spread.
- The tree builder made 12 levels for revision 3's final netlist against 10
  in earlier trials, for a cause not traced.

Release 1.4
-----------

Release 1.4 is commit ``536806b``. It adds the compact design
(``cce_slice-compact``, ``make compact``): revision 3's RTL and testbench,
byte for byte, laid out in a die of 270.00 x 181.44 um (48,988.8 um2
against a goal of 49,000 um2 and the released 57,376 um2), with the
released pin edges and order, its own macro places, zones, grid feed points
and spare grid, and its scan outputs held at 0 outside test mode. Beside it
stand the six designs of release 1.3, which rebuilt to their recorded
figures.

From fresh clones of ``536806b``, CI passed all 92 steps in 1,333 s. ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt all seven designs and gave
``SIGNOFF PASS`` on each at the release bars (30 groups for the frozen
layout and the compact design, which freeze nothing, 31 for each of the
others), with ``record`` equal to ``runs/signoff.csv`` in all seven, and passed every project check. The
hand-off views of the compact design were built and checked in that clone
(``runs/release_1_4.rst``). The compact design's figures come from these
runs and equal those of its run ``c4`` (``runs/compact_floorplan.rst``).

Signed off at release 1.4, beside the six designs of release 1.3, which
rebuilt to their figures: the compact design
(``signoff/cce_slice_compact.toml``), with every locked limit, the power
goal of 180 mW, the die goal of 49,000 um2 and every project check.

Open at release 1.4:

- DR-38 stands in ``signoff/pending`` with its three rows, as in releases
  1.2 and 1.3 (``runs/spare_buffers.rst``). The compact design, like
  revision 3, meets the reach (22.7 um at most).
- Mutant 17 (a memory gate's test pin inverted) survives sign-off's
  ``mutants`` in revision 3 and in the compact design, which share the RTL
  and bench. Revision 3's own bench catches it (``make
  rev3-bench-planted-gate``).
- The netlist four-state check (``runs/four_state_netlist.rst``) finds
  seven scan outputs of the frozen layout's routed netlist and six of
  revision 3's unknown after reset in function mode, since the stitch ends
  chains on registers without reset where the RTL ties ``scan_out`` to 0.
  The ECO, grade, spare base and revision 2 netlists were not run through
  it. The compact design gates its scan outputs with ``scan_mode``; the
  released layouts stay as they are, and ``doc/integration.rst`` tells the
  chip team not to use those pins in function mode.
- Revision 3's later tree (348.0 ps against 317.3 ps at SS) and its 12 tree
  levels stand as in release 1.3. The compact design's tree has 10 levels
  and arrives at 313.5 ps.
- Power, IR drop and slack through a memory rest on the memories'
  typical-only view and are estimates in every design.

Release 1.5
-----------

Release 1.5 is commit ``81f6c99``. It adds the wide index memory derivative
(``cce_slice-mem256``, ``make mem256``): revision 3's function, cycle for
cycle at every port and every index access, with each bar and short-bar
pair of 256x128 macros replaced by one ``fakeram7_256x256`` (16 macros in
all), laid out in the compact design's slot with its outline, pins and pin
order. Its RTL is revision 3's patched RTL with the patch set of
``eco/mem256/`` applied after it, and its bench is revision 3's with a model
of the new macro beside it. Beside it stand the seven designs of release
1.4, which rebuilt to their recorded figures.

From fresh clones of ``81f6c99``, CI passed all 116 steps in 1,860 s.
``make signoff SIGNOFF_FLAGS=--release`` rebuilt all eight designs and gave
``SIGNOFF PASS`` on each at the release bars (30 groups for the frozen
layout and the compact design, which freeze nothing, 31 for each of the
others), with ``record`` equal to ``runs/signoff.csv`` in all eight, and
passed every project check in 13,040 s. The hand-off views of the derivative
were built and checked in that clone (``runs/release_1_5.rst``). The
derivative's figures come from these runs and equal those of its run ``m5``
(``runs/mem256_floorplan.rst``) and of its fresh-clone run
(``runs/fresh_clone_mem256.rst``).

Signed off at release 1.5, beside the seven designs of release 1.4, which
rebuilt to their figures: the derivative (``signoff/cce_slice_mem256.toml``,
which includes the locked limits unchanged), with every locked limit, the
power goal of 180 mW, the die goal of 49,000 um2, the compact design's
ports, pins, pin order and outline kept by ``frozen``, and every project
check: the comparison with revision 3 at every beat, register response and
index access, the bar lookup assertion in every run, the four planted
whole-set write faults, and the equivalence, scan shift and four-state
checks on its synthesized and routed netlists.

Closed since release 1.4: mutant 17 (a memory gate's test pin inverted) is
caught by sign-off's ``mutants`` in revision 3, the compact design and the
derivative, through the project's macro models (``runs/mutant_17.rst``).
Each catches 28 of 30 mutants over all modules and 17 of 20 in control
logic.

Open at release 1.5:

- DR-38 stands in ``signoff/pending`` with its three rows, as in releases
  1.2 to 1.4 (``runs/spare_buffers.rst``). Revision 3, the compact design
  and the derivative meet the reach (22.7 um at most).
- In function mode the scan outputs of the released layouts' routed
  netlists are unknown after reset (``scan_out[7:1]`` in the frozen layout,
  the ECO, the grade, the spare base and revision 2, six outputs in revision
  3; ``runs/four_state_netlist.rst``). The compact design and the derivative
  hold them at 0 with ``scan_mode``; the released layouts stay as they are,
  and ``doc/integration.rst`` tells the chip team not to use those pins in
  function mode.
- Revision 3's later tree (348.0 ps against 317.3 ps at SS) and its 12 tree
  levels stand as in release 1.3, for a cause not traced.
- Sign-off's coverage of the derivative (100% of lines, 785 of 787
  branches, the two left being revision 3's unreachable else arms of
  ``if (q_free)``) comes from revision 3's bench runs. The derivative's own
  cases (``tests/cases/mem256``) add no coverage point to them; they are
  there for the whole-set write, which the set rule assertions and the
  planted faults judge.
- Sign-off's ``rtl`` check left 7 to 11 compare points of about 44,200,
  registers of the glyph matcher's signature and glyph value, to 20,000
  random cycles instead of a proof in each design (10 of 44,211 in the
  derivative; a note, not a failure).
- Power, IR drop and slack through a memory rest on the memories'
  typical-only view and are estimates in every design.
