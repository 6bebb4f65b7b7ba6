Compact outline floorplan
=========================

The compact design is revision 3's patched RTL laid out in a core of 4,920
sites by 656 rows (265.68 x 177.12 um) and a die of 270.00 x 181.44 um
(48,988.8 um2), against the released 57,376 um2 (``make compact``, settings
in ``flow/cce_slice_compact/``). The plan's section Compact outline derives
the outline, zones, pins, grid and spare grid. Every run below used 8
threads and took about 5 minutes from synthesis to GDS. Synthesis gives the
same 70,183 cells as revision 3's.

Measurement
-----------

On revision 3's routed layout (run ``a4``), ``python3 scripts/zone_table.py
--def build/cce_slice_rev3/final/cce_slice.def`` gives 82,947 standard cells
over 11,468.9 um2 and 28,157.2 um2 of rows net of the halos (40.7%). The
strips below and above the stacks hold 1,244.9 and 1,643.4 um2, a quarter of
the cell area, and the input channel 14.1 um2 (0.8% of its rows). The plan
gives the zone table in full. This differs from the plan's expectation that
the strips carry few cells: they were as full as the busy channels.

Runs
----

=========== ======================================== ===================================================
run         change                                   result
=========== ======================================== ===================================================
``c1``      first floorplan: input 7.344, tile A     placement only: 75% utilization, setup +38.6 ps at
            10.928, glyph 5.744 and output 4.016 um  SS (estimate), no overflow; spare grid at 30 um gave
            of channel, spare grid at 30 um          62 clusters, so the grid pitch became 29 um (64)
``c2``      spare grid at 29 um                      routed: the staging bank 0 gate stood 23.2 um from
                                                     its pin, which arrived 20.6 ps after the median at SS
                                                     (clock report failed at SS and TT); the route stage
                                                     stopped at its gate enable report (STA-2200)
``c3``      input 5.184, tile A 11.792, output       every target met (below), but the routed netlist
            5.312 um; the routing report finds a     shows ``scan_out[7:1]`` unknown after reset
            gate through a balancing buffer          (``runs/four_state_netlist.rst``)
``c4``      an AND with ``scan_mode`` before each    every target met (below); the final run
            ``scan_out`` port buffer
=========== ======================================== ===================================================

In ``c2`` the output zone's rows were 2.0 um wide, narrower than the
staging gates' 2.592 um, so the gate of staging bank 0 took the nearest free
row in the glyph channel. The tree builder then put a buffer between the
gate and the macro pin, as it did under two other gates (glyph bank 3 and
staging bank 1) that stood beside their pins, since it balances gated
branches against the rest of the tree. Revision 3's routing script takes a
macro's clock driver to be its gate and stopped there. The routing script of
the compact design finds the gate through the buffers. The failed stage left
its database, and the next ``make`` ran the final stage on it, which is how
the ``c2`` figures below exist. ``c2`` also routed with 33.1 ps of setup on
the flow's extraction against 80.4 ps in ``c3``. Its worst path was not
read before the run was replaced.

``c3`` gave width from the input channel, whose rows ``c2`` filled to 7.8%
(83.3 um2 routed), to the output zone and tile buffer A's channel. One
balancing buffer remains, under the gate of glyph bank 3, whose pin arrives
4.3 ps after the median.

``c4`` changes placement alone: eight ``AND2x2`` cells hold the scan
outputs at 0 outside test mode, as the RTL does. Every figure of the flow
moved a little with the placement (setup on the flow's extraction +50.9 ps
against +80.4 ps in ``c3``), and the whole sign-off below was run on ``c4``.
The floorplan check's chain trace and the hand-off chain list follow such a
gate when its other input comes from ``scan_mode`` through buffers. The
hand-off chain list failed on ``c4`` before that change (``chain 0: 0 scan
loads after 1751 elements``), and a scratch copy of the routed database with
the gate's ``B`` moved to ``scan_en`` fails it again.

Zone table of ``c4``
--------------------

``make compact-zones``, share of each zone's rows, placed and routed:

======================== ========== ========== ========== ========
zone                     rows       cells      placed     routed
                         (um2)      routed
                                    (um2)
======================== ========== ========== ========== ========
input channel            707.3      14.2       1.9%       2.0%
tile buffer A channel    1,653.4    1,013.8    58.9%      61.3%
tile buffer B channel    2,094.3    1,267.2    58.0%      60.5%
centre                   9,148.7    6,095.8    64.5%      66.6%
bar index channel        2,094.3    1,432.8    64.8%      68.4%
glyph index channel      624.6      326.8      49.7%      52.3%
output zone              635.1      160.6      22.7%      25.3%
staging column, free     1,367.8    282.7      20.1%      20.7%
south strip (12 rows)    987.7      643.3      62.1%      65.1%
north strip (6 rows)     557.3      365.6      63.5%      65.6%
all zones                19,916.2   11,605.8   56.1%      58.3%
======================== ========== ========== ========== ========

The busy zones reach 66 to 68% routed, under the 70% density target, and
the strips fill as far as the channels. The register file's registers sit
in tile buffer A's channel (90) and the south strip (72), and the clock and
reset unit's in the south strip (6). The input channel holds only the
pixel pins' buffers and its 6 spare clusters.

Global routing at placement ended with no overflow, and so did the route
stage's first global route after the clock tree. After repair on the global
routes, the router reported 6% of the die asking for more than detailed
routing can fill, up to 135% near (84.4, 11.4) um, at the south end of tile
buffer B's channel::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill,
    up to 135% near (84.4, 11.4) um. With 592 tracks over 115% and 0 gcell edges
    short of free tracks ...

In ``c3`` the same spot had reached 141% with 1,255 tracks over 115%, after
an overflow of 102 that the router cleared by rerouting.
Detailed routing then left no marker.

Result
------

The whole sign-off ran on ``c4``: ``signoff run
signoff/cce_slice_compact.toml --record``. Its first run started beside the
project's checks, before revision 3's patched bench had been copied into
``build/cce_slice_rev3/src/tb``, which the design file names. It passed 21
groups, wrote the record and failed ``design``, ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``power``, ``ir`` and ``goals`` on that missing
file alone (``there is no file build/cce_slice_rev3/src/tb/cce_slice_tb.sv``).
With the copy made, ``signoff run ... --only
design,bench,coverage,mutants,gatesim,power,ir,goals --record --out
build/signoff/compact_c4_rest`` (14 minutes) passed the first seven. Its
``goals`` passed the power and latency goals and failed the die goal, whose
figure comes from the groups that it left out; the first run had passed the
die goal (48,989 against 49,000 um2). No single run of ``c4`` passed every
group, and the release runs the whole sign-off in one. The mutation check's
survivors are revision 3's: 8, 25, 91, 106 and 108 of ``tb/README.rst``
and 17. Clock rows come from
``make compact-check-route``. The memories have a typical view only, so
every figure through a macro, power and IR drop are estimates. ``c3`` is
given for comparison; its figures come from ``signoff run ... --only
lock,slack,clocks,electrical,power,ir,placement,macros,grid,routing,goals
--out build/signoff/compact_c3``.

=============================== ================== ================== ==================
figure                          revision 3, ``a4`` compact, ``c3``     compact, ``c4``
=============================== ================== ================== ==================
die (um2)                       57,376.0           48,988.8           48,988.8
core (um)                       287.982 x 191.970  265.680 x 177.120  265.680 x 177.120
placed cells                    82,947             84,602             85,052
cell area (um2)                 11,468.9           11,577.6           11,605.8
utilization, sign-off           64.48%             75.94%             76.00%
setup ``func`` SS, sign-off     +81.3 ps           +93.9 ps           +62.1 ps
setup ``shift`` SS, sign-off    +1,158.2 ps        +1,221.2 ps        +1,221.5 ps
hold FF, sign-off               +18.0 ps           +18.1 ps           +15.7 ps
hold SS, sign-off               +41.4 ps           +42.0 ps           +40.1 ps
clock slew at TT, sign-off      35.0 ps            39.7 ps            41.3 ps
``core_clk`` at SS              348.0 ps, 32.3     313.8 ps, 35.6     313.5 ps, 35.6
``core_clk`` at TT              268.6 ps, 23.8     245.5 ps, 28.9     245.2 ps, 28.8
``core_clk`` at FF              226.7 ps, 20.8     210.4 ps, 27.6     210.2 ps, 29.1
``axil_clk`` at SS              335.9 ps, 5.9      299.5 ps, 5.9      289.2 ps, 2.7
tree levels                     12                 10                 10
macro pin slew SS, TT, FF       not listed         32.9, 22.0, 16.4   32.9, 21.8, 16.0
power, workload at SS           158.9 mW           159.0 mW           159.1 mW
IR drop, worst rail             1.47%              1.69% (10.7 mV)    1.85% (11.7 mV)
feed points, VDD and VSS        77, 66             60, 60             60, 60
SLVT share                      6.10%              7.64%              8.70%
spare reach, worst kind         22.7 um            22.7 um            22.7 um
router markers                  0                  0                  0
worst tile latency, bench       6,530 cycles       not run            6,530 cycles
=============================== ================== ================== ==================

Clock rows give the latest arrival and the skew with the macro pins
counted. Every macro clock pin lies inside the registers' spread at SS, TT
and FF, within 12.7 ps of their median. The tree is two levels shallower
than revision 3's (path depth 8 to 10), since its farthest register is
nearer the clock pin. ``c4``'s worst ``func`` path at SS runs inside the
glyph matcher (``length_q[8]`` to ``glyph_eligible_q``) with 62.1 ps, 31.8
ps less than ``c3``'s, as placement moved with the eight gates; the flow's
own extraction gave +50.9 ps. Power stays within 0.3 mW of revision 3's, since
the function and the workload are the same, though the wires are 4.5%
longer (825,956 against 790,503 um in sign-off). The drop rises from 1.47
to 1.85% on VSS (1.70% on VDD), a little above the plan's expectation of
about 1.7% for the denser current and within the 3% limit.

The checks of ``flow/compact.mk`` and ``flow/four_state_netlist.mk``
passed on ``c4``: ``compact-compare-sources`` (32 files equal to revision
3's), ``compact-check-floorplan`` (12 of 12), ``compact-check-routed``
(setup +50.9 ps and hold +17.1 ps on the flow's extraction, no marker),
``compact-check-route`` (every corner, SLVT 8.70%),
``compact-check-banned``, ``compact-spare-check`` (64 clusters, every kind
within 22.7 um), ``compact-scan-shift`` (eight chains, every bit and element
state), ``compact-equivalence`` (``EQUIVALENT (exit 0)`` against the
patched RTL), ``compact-four-state`` and ``compact-four-state-planted``.
The hand-off views were written and read back by ``make handoff
HANDOFF_DESIGN=compact`` in 45 s.

Floorplan checks on each other's outline
----------------------------------------

``make compact-check-floorplan-cross`` runs the floorplan check with the
compact settings on revision 3's placed layout and with revision 3's
settings on the compact one. Each must exit 1 with a failed die,
utilization or zone row, and both do::

    FAIL die 292.302 x 196.290 um, 57376.0 um2
    FAIL utilization 63.8%
    FAIL macro zones, stacks and pin sides
    floorplan check: 9 passed, 3 failed
    released_outline: rejected, as it must be
    FAIL utilization 75.1%
    FAIL macro zones, stacks and pin sides
    floorplan check: 8 passed, 2 failed
    compact_outline: rejected, as it must be

The spare check's chain row failed once on ``c3`` because a lockup latch
follows a spare flop in chain 0 and the check read the latch's ``SI``. The
check now follows the chain into a latch's ``D``, and a scratch copy of the
layout with that ``D`` unconnected still fails it (``scan_lockup_0_0/D is
not driven by spare_c46_flop1``).

Not run on these runs: the decks, ``lvs`` and the function groups, which
the whole sign-off runs.
