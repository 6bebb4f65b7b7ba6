Spare base
==========

The spare base ``cce_slice-spare`` adds 64 clusters of spare cells to the
released ECO layout by an all-layer ECO on its routed database (``make
spare``, ``eco/spare.tcl`` and ``eco/spare_grid.tcl``). The plan and its
derivation are in ``doc/plan.rst``, section Spare cells. The RTL is that of
``ccc063a``, and the start is ``build/cce_slice_eco/route/cce_slice.odb``.

Result
------

The final run placed 1,024 spare cells (115.7 um2) and 65 buffers on the
new chain links, removed 1,115 fillers and added 1,102, and changed no
released instance. The router left no marker. All figures are at 1,066.5
MHz with the updated extraction rules. Sign-off figures come from ``signoff
run signoff/cce_slice_spare.toml --out build/signoff/spare_full`` on the
final layout, and the released ECO's from ``README.rst``.

=============================== ================ ================
figure                          released ECO     spare base
=============================== ================ ================
placed cells                    85,867           86,956
spare cells, new-link buffers                    1,024, 65
cells and macros (um2)          35,455.3         35,575.0
utilization after routing       64.13%           64.35%
setup ``func`` SS, sign-off     +28.6 ps         +28.6 ps
setup ``shift`` SS, sign-off    +1,436.9 ps      +1,436.5 ps
hold ``func`` FF, sign-off      +10.7 ps         +10.7 ps
hold ``func`` SS, sign-off      +26.9 ps         +26.9 ps
cell area, sign-off (um2)       11,579.1         11,698.8
setup SS, flow extraction       +10.80 ps        +10.74 ps
hold FF, flow extraction        +10.80 ps        +10.80 ps
hold SS, flow extraction        +26.87 ps        +26.87 ps
setup ``shift`` SS, flow        +1,396.0 ps      +1,395.6 ps
``core_clk`` at SS              317.3 ps, 32.8   317.9 ps, 33.1
``core_clk`` at TT              245.7 ps, 23.8   245.8 ps, 22.5
``core_clk`` at FF              211.0 ps, 24.4   211.0 ps, 24.4
``axil_clk`` at SS              307.8 ps, 1.5    307.9 ps, 1.5
SLVT share                      6.97%            6.88%
IR drop at SS, sign-off         1.64%            1.73%
clock slew at TT, sign-off                       49.4 ps
router markers                  0                0
banned instances                0                0
macros in place                 18               18
=============================== ================ ================

Clock rows give the latest arrival and the skew (``make spare-check-route``,
``scripts/clock_report.tcl``). Utilization is ``scripts/utilization.tcl``
on the final DEF of each. Its 62% aim within a point is the frozen
layout's, which the released ECO already misses, so ``spare-check-route``
leaves it out as ``eco-check-route`` does. The flow's figures are the
ECO-style report of ``eco/spare.tcl`` (``route/spare_figures.txt``).

A whole sign-off (19.6 minutes) passed 30 groups, among them ``frozen``,
``equiv``, ``rtl``, ``slack``, ``clocks``, ``electrical``, ``ir``, ``drc``
and ``lvs``, and failed ``record`` alone, since ``runs/signoff.csv`` had no
row for ``cce_slice-spare`` yet. The next one, ``signoff run
signoff/cce_slice_spare.toml -j 6 --record``, gave the same figures and
wrote the row::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cce_slice-spare: 30 passed; not applicable: antenna, rebuilt, levels, record
            error run: runs/signoff.csv has no row for cce_slice-spare: run once with --record, and commit it

Its ``frozen`` figures are 1,089 cells added (the spares and the link
buffers), none removed, moved or resized, and 679 nets rerouted.

``make spare-check-routed``, ``spare-check-banned``,
``spare-compare-macros``, ``spare-check-route``, ``spare-scan-shift`` (eight
chains, every bit and every element's state) and the equivalence of the
spare netlist with the RTL (``EQUIVALENT (exit 0)``) passed. ``make
spare-check`` fails on reach, as below.

How it got there
----------------

The first route clocked each spare flop from its nearest ungated leaf and
took any chain link. Setup at SS fell from +10.8 to -27.6 ps. Seven leaves
took 76 of the 128 flops and arrived 13 to 21 ps later, and a spare whose
scan input replaced one on a functional net dragged that net to it::

    38  50.0  98.1  53.6  305.0 ^ clkbuf_leaf_53_core_clk/Y (BUFx6f_ASAP7_75t_SL)
     5  12.7 214.2 196.1  760.1 v rebuffer2172/Y (INVx1_ASAP7_75t_R)
                               -27.6   slack (VIOLATED)

A far leaf now takes at most one cluster, and a functional scan net only
where the spare stands within 5 um of the input it replaces. Setup came
back to +10.8 ps, and a link padded to 10 ps of hold on the global routes
kept 9.1 ps, so the margin became 15 ps.

The first whole sign-off (20.8 minutes) failed two groups: slew at 20 scan
inputs of far spares (0.426 ns against 0.32 ns, driven by released
``HB1xp67`` hold buffers over long links), and clock slew at TT on 34 pins
(96.2 ps against 60 ps, spare flops up to 110 um from their leaf). A link
longer than 25 um now gets a ``BUFx2`` beside its driver, and a flop pair
stands within 15 um of a flop of its leaf, with its cluster's TIELO, whose
gates then tie to the TIEHI. Moving the flops pushed four of them onto one
``INVx1`` scan enable net (0.36 ns), so a spare flop now joins the least
stretched of the eight nearest enable nets with room. The largest clock
slew at TT went from 96 to 52 ps, and no pin is over its slew limit.

Spare check
-----------

``make spare-check`` on the final DEF, which prints every ``PASS``,
``FAIL`` and ``PENDING`` line to make's own output::

    PASS count: 64 clusters numbered 00 to 63, 60 to 80 wanted, numbered from 00 without a gap
    PASS ties: 896 spares free, 0 in use, 0 faults
    PASS leaves: 128 spare flops on 35 ungated core_clk leaves (at most 18 on one), SE on the design's scan enable nets, 0 faults
    PASS clock buffers: 0 spare-flop clock buffers on 0 ungated core_clk parent nets, clocking 0 spare flops, 0 faults
    PASS chains: 8 chains, 128 of 128 spare flops stitched as listed, 0 faults
    PASS reach buf2: 23.0 um at most, within 25.0 um, from _079746_ at (196.6, 55.5), 64 free
    PENDING reach flop0: 79.5 um at most, within 25.0 um, from rebuffer3909 at (272.1, 4.7), 64 free, listed as spare_reach_flop0 in signoff/pending
    PENDING reach flop1: 80.7 um at most, within 25.0 um, from rebuffer3909 at (272.1, 4.7), 64 free, listed as spare_reach_flop1 in signoff/pending
    PENDING reach tielo: 79.6 um at most, within 25.0 um, from rebuffer3909 at (272.1, 4.7), 64 free, listed as spare_reach_tielo in signoff/pending
    PASS spare check

Without the rows of ``signoff/pending`` the three reach lines are ``FAIL``
and the check fails.

The 13 other kinds reach every cell within 22.1 to 23.0 um. The flops and
the TIELO of the 35 clusters that lie more than 15 um from an ungated leaf
stand beside the leaf, which leaves the east and the southeast corner up to
81 um from a spare flop.

The check was seen to fail on two bad copies of the final DEF. With
cluster 37 taken out::

    FAIL count: 63 clusters numbered 00 to 63, 60 to 80 wanted, numbered from 00 without a gap
         spare_c37_flop1/SI is not driven by u_bar_index.short_row\[147\]$_DFFE_PP_
    FAIL chains: 8 chains, 128 of 126 spare flops stitched as listed, 4 faults

With input ``B`` of ``spare_c05_nand2`` untied::

         spare_c05_nand2 has no net on B
    FAIL ties: 895 spares free, 0 in use, 1 faults
    FAIL reach nand2: 43.1 um at most, within 25.0 um, from u_residual_coder.prev_color_q\[7\]$_DFFE_PP_ at (81.6, 76.5), 63 free

Sign-off's ``frozen`` check (``--only frozen``, ``build/signoff/spare_frozen``)
passed with ``placement`` kept and no ``except`` entry. A scratch DEF with
one filler removed, one moved and one cell added also passed, and one with
a single inverter moved by one site failed (``_073786_ (was 122.742 64.26
R0, is 122.796 64.26 R0)``), so fill is not counted and added cells are
not either.

Failed or unchecked
-------------------

- The spare flops and TIELO miss the 25 um reach in the east (up to 81
  um), as above. Meeting it needs a long clock branch, which breaks the
  clock slew limit, or a clock buffer, which the spare base may not add.
- 42 of the 128 spare flops sit on a chain link with neither neighbour on
  their own leaf, 50 with one and 36 with both, since the ungated flops lie
  far from many clusters. Their links are padded for hold instead.
- The share of instances is 1.2%, not 1.5 to 2%, since a cluster holds 16
  cells.
- Sign-off's ``record`` fails until a run with ``--record`` adds the
  configuration's row to ``runs/signoff.csv``.
- The IR drop is 1.73% against the 1.64% of the released ECO. Its cause
  is found, as below, and the base keeps it.
- ``make spare-equivalence``, like ``eco-equivalence``, calls make again
  without the caller's options, and in a fresh work tree, whose sources are
  newer than the build, it rebuilt the kit copy and the released ECO. The
  rebuilt ECO's DEF and netlist were identical to the released ones.

IR drop
-------

Sign-off reads 1.73% of static drop on VDD for the spare base and 1.64% for
the released ECO, in the same release run and in two earlier runs of the
same sign-off version with the same feed points, supply and total power
(0.208 W). ``scripts/ir_hotspot.py`` reads a sign-off IR folder and the
DEF, and gives the worst node of each rail, the straps and feeds around it
and the current of the instances near it::

    python3 scripts/ir_hotspot.py build/signoff/spare_full/ir build/cce_slice_spare/final/cce_slice.def \
      --against build/signoff/eco_ir/ir build/cce_slice_eco/final/cce_slice.def

====================== ============================== ================================
                       released ECO                   spare base
====================== ============================== ================================
worst VDD drop         10.315 mV (1.637%)             10.871 mV (1.726%)
where                  pin of the short-bar bank 0    (44.0, 180.6), beside
                       memory, (206.2, 54.9)          ``clkbuf_leaf_10_core_clk``
drop at (44.0, 180.6)  10.189 mV                      10.871 mV
drop at the memory     10.315 mV                      10.317 mV
====================== ============================== ================================

The VDD rails at y = 180.63 um run from x = 32.0 to 44.3 um and end at the
halo of a tile buffer bank, so they are fed from the west alone, through
the stacks at x = 40.43 and 35.05 um. The supply wiring is the same in both
layouts. On that rail stand ``memory_clock_buffer_11`` and the leaf buffer
``clkbuf_leaf_10_core_clk`` (``BUFx16f``), which in the spare base clocks
the eight spare flops of clusters 48, 51, 54 and 55. Its net went from 22
to 30 sinks and from about 46 to 103 um of wire, and its power from 13.24
to 18.83 uW, 8.9 uA more on that rail: the feed at x = 40.43 um went from
59.0 to 66.7 uA. Solving VDD again with only this buffer's power swapped
moved the worst node back to the memory at 1.638% in the spare base, and
to the rail at 1.723% in the ECO, so the buffer gives 0.664 of the 0.682 mV.
Fill is not the cause: decaps draw no static current, and the spare cells'
inputs are tied. The cause is the spare flops on the clock, not a weak
strap.

The check fails on a missing file or an unread line: a copy of the ECO's
folder without ``VSS.current.csv`` gave ``FAIL ir hotspot: missing file
.../VSS.current.csv``, and one with a voltage of ``0.62x`` on line 1000 of
``VDD.voltage.csv`` gave ``FAIL ir hotspot: ...:1000: cannot parse``, both
with exit 1.

Run times
---------

On 8 threads, ``eco/spare.tcl`` took 2 minutes (most of it reading slews
while the scan enable nets are chosen), the final views and GDS 15 s, the
checks 1 to 2 minutes each, the equivalence 2 minutes and a whole sign-off
21 minutes.

Spare flops kept in their clusters
----------------------------------

The flops of the far clusters stand beside a flop of their leaf, so the
flops and the TIELO miss the 25 um reach in the east (``make spare-check``
lists them as pending, ``signoff/pending``, DR-38). Four runs tried to keep
every flop pair and its TIELO in its cluster, each with a leaf chosen
within a set detour of the nearest one, and judged the spare flops' clock
slew on the extracted route (TT is the corner that sign-off limits, at 60
ps):

======= ============================================ ========== =============
run     rule on the leaves with a branch over 15 um  worst TT   spare pins
                                                                over 60 ps
======= ============================================ ========== =============
1       M4 to M7, double width and spacing           77.7 ps    27
2       M6 to M7, triple width, double spacing       84.0 ps    34
3       M6 to M7, double spacing only                85.7 ps    29
control no rule and no layer range                   75.5 ps    30
======= ============================================ ========== =============

Run 1 passed the spare check with every reach within 25 um (flops 23.1 and
24.3 um, TIELO 23.1 um) and sign-off's ``electrical``, and failed
``clocks``: 77.071 ps at ``spare_c53_flop0/CLK`` at TT, 29 of 14,012 clock
pins over (``signoff run ... --only clocks,electrical``). The routing rules
move single pins by a few ps either way, and wider wires add capacitance.
The limit is the leaf buffer: every leaf in the east is a ``BUFx6f``, and a
branch of 60 to 140 um adds 12 to 22 fF, about doubling its load. Its
output slew at TT rose from 30.7 to 55.5 ps on the leaf of cluster 53, from
35.4 to 53.4 ps on the leaf of clusters 22, 48 and 49, and from 30.5 to
57.2 ps on that of clusters 34 and 41, before any wire resistance. The
strong leaf buffers (``BUFx12f``, ``BUFx16f``) all lie at x up to 196 um,
so no choice of leaf serves the southeast. Meeting both the reach and the
clock slew there takes a clock buffer or a larger leaf buffer, which the
spare base may not add, so the layout keeps the flops beside their leaves
and the miss stands. These runs were built outside the repository from a
copy of ``eco/spare.tcl`` and are not part of ``make spare``. A later
trial with spare-flop clock buffers met the reach and broke the clock slew
limit and the released leaves' arrival (``runs/spare_buffers.rst``).
