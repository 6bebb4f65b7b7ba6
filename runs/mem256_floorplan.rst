Wide index memory floorplan
===========================

The wide index memory derivative (``cce_slice-mem256``) is laid out from its
patched RTL in the compact design's slot. You build it with ``make mem256``,
which also writes the RTL and bench copies that ``design_mem256.json`` names
and the compact layout whose die, pins and pin order the floorplan copies.
The settings in ``flow/cce_slice_mem256/`` take the compact design's zones,
grid and feed points, and the scripts find each macro by its master and
wrapper name. The bar and short-bar macros (``fakeram7_256x256``) form one
stack of two at the east edge of the bar zone, short bar below, with their
pins facing west into the bar channel, which opens onto the centre. From
``m4`` on, the flow reads the derivative's own constraints in both modes, and
an ECO stage repairs the routed database on the extracted wires before the
final views are written from it (``build/cce_slice_mem256/eco``). Every run
below used 6 threads and took about 6 minutes from synthesis to GDS on a
shared machine. Synthesis gives 70,105 cells, against 70,183 for revision 3.

Runs
----

=========== ========================================== ====================================================
run         change                                     result
=========== ========================================== ====================================================
``m1``      first floorplan with the compact zones,    placed only, setup +39.3 ps (estimate), no
            bar pair pins west, spare grid at 29 um    overflow, 66 spare clusters, two over the plan
``m2``      spare grid at the released 30 um           routed, every flow check met, the final run
``m3``      trial with the bar pair's pins facing      placed only, setup -3.6 ps on the global routes
            east, at the west edge of its zone         against +10.6 ps for ``m2``, not taken
``m4``      the derivative's constraints, with the     routed, two macro clock pins late at SS and one at
            256x256 macro derated by 10%               TT, one pin over the slew limit at SS
``m5``      a feed buffer for two memory gates, the    routed, every flow check and sign-off layout
            derivative's shift constraints in the      group met, the final run
            flow, and the routed ECO stage
=========== ========================================== ====================================================

With one macro channel fewer, the compact design's 29 um spare grid gave 66
clusters in ``m1``: 18 in the open zone from tile buffer B's stack to the
bar pair and 10 in each strip. At the released 30 um the strips take 9 each
and the grid gives the spare base's 64 clusters, so ``m2`` changes that
pitch alone.

``m3`` stood the pair at the west edge of the bar zone (x 157.25 um) with its
pins facing east, so that its channel lay between the pair and the back of
glyph banks 0 and 1. That channel filled to 69.4% at placement against
66.2% for the same band in ``m2``, the centre to 66.7% against 64.0%, and
the worst setup path on the global routes ran from the tile buffer's reader
select into bar engine 0 with -3.6 ps. The bar engines, which issue the
lookups, sit in the centre (3,023 of their registers in ``m2``), so the
channel that opens onto the centre is kept. ``m3`` was built in a scratch
folder from a scratch copy of the settings.

Widths
------

Every zone keeps the compact design's width, so the glyph, tile buffer and
staging stacks stand where they stood. Inside the bar zone the two stacks of
16.72 um and the 14.384 um channel between them give way to one column of
33.25 um, and two of the three 1.0 um halos that faced rows disappear.

======================== ========================= ========================= =====================================
item                     compact                   derivative                why
======================== ========================= ========================= =====================================
bar zone                 48.800 um                 48.800 um                 kept, so no other stack moves
bar columns              2 x 16.72 um, x 157.248   1 x 33.25 um, x 171.936   one macro for each pair
                         and 188.352
bar channel              14.384 um between the     15.136 um west of the     pins on one side, open to the centre
                         stacks                    pair, to x 156.80
halos facing rows        3 x 1.0 um                1 x 1.0 um, pin side      no crowding at the pin edge
gap to glyph bank 0      0.992 um                  0.878 um                  macro grid
rows net of halos        19,916.2 um2              20,325.5 um2              409.3 um2 freed, left in the channel
======================== ========================= ========================= =====================================

The freed rows stay in the bar channel, because the zone table shows that
channel and the centre as the fullest zones and the congestion in front of
the pair's pins lies below that of the compact bar channel. The pin-side
halo stays at 1.0 um. Each macro's 523 signal pins are all connected and
all face west, 1,046 pins over 168 um of edge, and the router left no
marker at them.

Zone table
----------

``make mem256-zones`` cuts the gap between tile buffer B and the bar pair at
the centre's east edge in the settings (156.80 um), so that the bar channel
is counted on its own. Share of each zone's rows, placed and routed, ``m2``
against the compact design's ``c4``:

======================== ========== ========== ========== ========== ==========
zone                     rows       placed     routed     ``c4``     ``c4``
                         (um2)                            placed     routed
======================== ========== ========== ========== ========== ==========
input channel            707.3      2.4%       2.4%       1.9%       2.0%
tile buffer A channel    1,653.4    49.5%      51.7%      58.9%      61.3%
tile buffer B channel    2,094.3    55.8%      59.2%      58.0%      60.5%
centre                   9,247.0    64.0%      66.2%      64.5%      66.6%
bar channel              2,400.1    66.2%      69.7%      64.8%      68.4%
glyph index channel      624.6      45.6%      49.2%      49.7%      52.3%
output zone              635.1      21.7%      24.3%      22.7%      25.3%
staging column, free     1,367.8    24.0%      24.8%      20.1%      20.7%
south strip (12 rows)    990.3      58.5%      62.0%      62.1%      65.1%
north strip (6 rows)     559.9      62.3%      64.2%      63.5%      65.6%
all zones                20,325.5   55.1%      57.5%      56.1%      58.3%
======================== ========== ========== ========== ========== ==========

The bar channel holds 1,477 registers of the bar index and 608 of the bar
engines. The cut at 156.80 um lies 0.55 um east of the end of the compact
centre's rows, so the centre holds 98.3 um2 of rows more than the compact
centre.

Congestion and paths
--------------------

``make mem256-judge`` routes the placed and the globally routed layout
again, times them at SS and lists the worst paths from each bar macro's read
data and to its write data. It also draws the open router's congestion map
(``build/cce_slice_mem256/judge/congestion_*.png``) and sums it in a band of
14.384 um in front of every macro pin edge, gcells over macros left out. The
router reported no overflow and no crowded gcell in any run, and in ``m2``
the route stage's global route also ended clean.

============================== ============ ============ ============ ============
in front of the pin edge       ``c4``       ``m2``       ``m2``       ``m3``
                               placed       placed       global       placed
                                                         route
============================== ============ ============ ============ ============
bar pins, mean                 52.5 to      46.4 to      46.9 to      45.3 to
                               55.1%        48.1%        48.5%        45.8%
bar pins, gcells over 90%      0.6%         0.4 to 0.7%  0.5 to 0.6%  0.0%
tile buffer B channel, mean    77.1%        75.7%        75.7%
============================== ============ ============ ============ ============

Tile buffer B's channel stays the fullest place for the router, as in the
compact design. Worst slack at SS, in ps:

================================== ============ ============ ============ ============
path                               ``m2``       ``m2``       ``m2``       ``m3``
                                   placed       global       routed       placed
                                                route
================================== ============ ============ ============ ============
worst setup                        +10.6        +31.4        +47.6        -3.6
from bar macro read data           +635.4       +617.9       +629.6       +634.8
from short-bar macro read data     +607.9       +606.7       +604.4       +633.5
to bar macro write data            +188.3       +96.6        +94.6        +177.1
to short-bar macro write data      +386.9       +283.9       +278.3       +169.7
================================== ============ ============ ============ ============

The routed column uses the flow's extraction. The read data is captured in
the set rows straight from the macro pins, so those paths keep over 600 ps.
On the global routes the worst write path runs from ``op_phase[1]`` of the
bar index through the whole-set merge and a hold buffer into ``wd_in[238]``
of the bar macro. The worst ``func`` path of sign-off at SS lies inside bar
engine 5 (``y_on[0]`` to ``short_sig[7]``), where the compact design's lay
inside the glyph matcher.

Memory gate feed and routed ECO
-------------------------------

``m4`` is the committed flow from scratch with the derivative's
constraints. Synthesis is byte for byte that of ``m2``, but the timing-driven
placement sees the 256x256 macro derated by 10%, so the layout differs from
the placement on. On this placement the tree builder joins cells in twos to
fours (``CTS-0995 The tree is deep``), and the ungated tree has nine buffer
levels above the memory gates where ``m2`` had seven. Insertion and skew
fall, but each stage takes only about 30 ps at SS. The clock report of ``m4``
failed at SS and TT::

  u_tile_buffer.g_buffer[0].g_bank[0].u_sram.u_macro/clk   311.8 ps, +13.0 ps from the median, ... gate clock pin 272.6 ps, gate 39.1 ps, outside
  FAIL SS core_clk 2 of 16 macro clock pins outside the registers' 278.6 to 311.3 ps

Both gates of tile buffer A's south banks hang on ``clknet_leaf_22_core_clk``
(a ``BUFx12f`` at 25.7, 62.0 um), which also drives four leaf buffers at
268.9 to 271.7 ps. The registers below those leaves arrive about 30 ps later,
and the ``ICGx8DC`` takes 39 ps, so the macro pins land 13 ps after the
median. The net above, ``clknet_7_9__f_core_clk``, arrives at 230 to 237 ps,
65 ps ahead of the registers. Within the tap search's 30 um no tree pin lies
between the two levels, and all six rounds of the search left both gates
off the aims.

The derivative's clock stage now ends with a feed step. A gate whose macro
pin lies more than 10 ps late at SS or FF on the global routes gets a clock
buffer of its own on the net above its present one, placed at the centre of
its gates, and the size of the tree's buffers that brings the pins nearest
both aims is kept. In ``m5`` one buffer (``memory_feed_buffer_0``,
``BUFx12f_ASAP7_75t_SL`` on ``clknet_7_9__f_core_clk``) feeds both gates,
which moves their macro pins to 1.8 and 1.9 ps before the aim at SS and 0.5
and 0.4 ps after it at FF on the global routes. The tree keeps its levels (8
to 12, sinks by level 8:2816, 9:1500, 10:6029, 11:2581, 12:941), because the
feed replaces the leaf buffer's stage above the gates.

The first build of ``m5`` gave the buffer and its net one name. Sign-off's
netlist reader refused it in the ``frozen`` group (``Cannot add cell
`\memory_gate_feed_0' because a signal with the same name was already
created``), so the buffer and the net now have names of their own
(``memory_feed_buffer_0``, ``memory_feed_net_0``), and ``m5`` was built
again with the same figures.

The slew miss of ``m4`` came from the route stage, whose own report already
showed it::

  hold19421/Y                           320.00  351.02  -31.02 (VIOLATED)

``hold19421`` (``HB1xp67_ASAP7_75t_R`` at 71.7, 146.3 um) is one of the hold
buffers that the route stage puts in on the extracted wires, and it drives
``wd_in[51]`` of tile buffer A bank 3 and tile buffer B bank 1, whose pin
edges lie 34.4 um apart across both stacks (15.4 fF). The compact route
script runs no design repair after that step. The new ECO stage reads the
route, extracts it, repairs slew and capacitance with every other cell
locked, repairs hold again only below the route stage's margin of 16 ps,
routes the changed nets and fills the rows. On a copy of the ``m4`` route it
changed one cell (``hold19421`` to ``HB1xp67_ASAP7_75t_SL``) and left no
violation, with setup and hold at +61.8 and +18.8 ps. A first version that
always repaired hold padded 359 ends that already met it, so that step is
now conditional. A copy of the stage without the design repair ended with
``1 slew and 0 capacitance violations remain`` and removed its products. In
``m5`` the route left no violation, so the stage changed no cell and its
layout equals the route's.

The flow's shift timing also reads the derivative's shift constraints. The
shared stage scripts name the released file, whose memory derate leaves out
the 256x256 macro, so ``flow/cce_slice_mem256/shift_mode.tcl`` redirects that
one file name when the derivative's clock, route and ECO stages read it.

====================================== ============ ============ ============
clock report, core_clk                 ``m2``       ``m4``       ``m5``
====================================== ============ ============ ============
SS insertion, skew (ps)                330.0, 49.8  312.2, 33.5  312.6, 34.6
TT insertion, skew (ps)                265.0, 44.9  243.6, 28.2  244.6, 29.7
FF insertion, skew (ps)                231.4, 44.3  207.4, 25.2  208.6, 26.7
macro pins outside, SS, TT, FF         0, 0, 0      2, 1, 0      0, 0, 0
macro pins from the median at SS (ps)  -14.2, +3.4  -9.2, +13.4  -8.4, +10.3
tile buffer A banks 0 and 2 at SS (ps) -13.3, -13.5 +13.0, +13.4 -1.4, -1.5
macro pin slew SS, TT, FF (ps)         33.2, 22.0,  32.9 at SS   32.9, 21.9,
                                       16.2                      16.1
tree levels                            8 to 9       8 to 12      8 to 12
====================================== ============ ============ ============

Glyph bank 3's gate drives a ``BUFx24`` that the tree builder put under it,
so the report listed that macro pin without its gate. With
``CLOCK_GATE_BUFFERS=1`` the report now looks through such buffers and gives
``gate clock pin 238.0 ps, gate and 1 buffer 53.9 ps`` at SS. The compact
design's clock reports at SS, TT and FF are unchanged by that edit.

Result
------

Sign-off figures of ``m2`` come from ``signoff run
signoff/cce_slice_mem256.toml --only
lock,frozen,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,goals
--out build/signoff_mem256_layout`` (13 minutes), those of ``m4`` and ``m5``
from the same groups without ``goals`` into ``build/signoff_mem256_m4`` and
``build/signoff_mem256_m5`` (23 minutes on a loaded machine), and the clock
rows from ``make mem256-check-route``. The memories have a typical view
only, so every figure through a macro, the power and the IR drop are
estimates.

=============================== ================== ================== ================== ==================
figure                          compact, ``c4``    derivative, ``m2`` ``m4``             ``m5``
=============================== ================== ================== ================== ==================
die (um2)                       48,988.8           48,988.8           48,988.8           48,988.8
macros (um2)                    18, 23,876.2       16, 23,844.2       16, 23,844.2       16, 23,844.2
placed cells                    85,052             85,592             85,400             85,478
cell area (um2)                 11,605.8           11,684.4           11,622.3           11,623.3
utilization, sign-off           76.00%             76.02%             75.89%             75.89%
setup ``func`` SS, sign-off     +62.1 ps           +57.1 ps           +61.2 ps           +51.6 ps
setup ``func`` FF, sign-off                                           +243.1 ps          +257.2 ps
setup ``shift`` SS, sign-off    +1,221.5 ps        +1,415.6 ps        +1,390.5 ps        +1,359.8 ps
hold FF, sign-off               +15.7 ps           +18.2 ps           +16.6 ps           +18.2 ps
hold SS, sign-off               +40.1 ps           +40.2 ps           +40.7 ps           +41.1 ps
setup and hold, the flow's      +50.9, +17.1 ps    +47.7, +18.7 ps    +62.0, +18.8 ps    +40.5, +18.8 ps
extraction
electrical, sign-off            pass               pass               1 pin over slew    pass
clock slew at TT, sign-off      41.3 ps            35.0 ps            38.0 ps            37.4 ps
``core_clk`` at SS              313.5 ps, 35.6     330.0 ps, 49.8     312.2 ps, 33.5     312.6 ps, 34.6
``core_clk`` at TT              245.2 ps, 28.8     265.0 ps, 44.9     243.6 ps, 28.2     244.6 ps, 29.7
``core_clk`` at FF              210.2 ps, 29.1     231.4 ps, 44.3     207.4 ps, 25.2     208.6 ps, 26.7
``axil_clk`` at SS              289.2 ps, 2.7      300.2 ps, 2.0      299.0 ps, 5.9      297.3 ps, 6.0
tree levels, port to sink       path depth 8 to 10 8 to 9             8 to 12            8 to 12
macro pins outside, SS, TT, FF  0, 0, 0            0, 0, 0            2, 1, 0            0, 0, 0
macro pin slew SS, TT, FF       32.9, 21.8, 16.0   33.2, 22.0, 16.2   32.9 at SS         32.9, 21.9, 16.1
power, workload at SS           159.1 mW           158.3 mW           158.1 mW           158.1 mW
macros' own Liberty power       8.04 mW            7.15 mW                               7.14 mW
IR drop, worst rail             1.85% (11.7 mV)    1.63% (10.3 mV)    1.63% (10.3 mV)    1.63% (10.3 mV)
SLVT share                      8.70%              7.87%              6.56%              5.52%
spare reach, worst kind         22.7 um            22.7 um            22.7 um            22.7 um
router markers                  0                  0                  0                  0
wire length, sign-off           825,956 um         791,628 um         791,406 um         791,318 um
=============================== ================== ================== ================== ==================

The worst ``func`` setup path of ``m5`` at SS lies inside bar engine 0
(``y_on[6]`` to ``full[72]``). Its clock arrives within 1.5 ps of the
``m4`` arrivals at both ends, but the route stage's repair left an
``XOR2xp5`` and an RVT ``XNOR2xp5`` on it where ``m4`` had an ``XOR2x2`` and
an LVT cell, and its data arrive 46 ps later on the flow's extraction. The
feed buffer
touches no cell of that path. The loss follows from the route stage's repair
on other global routes, and the path keeps 51.6 ps at sign-off.

Clock rows give the latest arrival and the skew with the macro pins
counted. The paragraph below describes ``m2``. In ``m2`` every macro clock
pin lies inside the registers' spread at SS, TT and FF, at most 14.2 ps
before their median and 3.4 ps after it. The two
bar macro pins arrive 10.1 and 14.2 ps early at SS, 5.1 and 9.7 ps at TT
and 2.6 and 7.7 ps at FF. One balancing buffer remains under the gate of
glyph bank 3, as in the compact design. The skew rose by 14 ps against the
compact design's and stays 10 ps inside the 60 ps limit. One leaf sets it.
Its 24 registers of bar engine 4, behind the engine's clock gate, arrive at
325.1 to 330.0 ps at SS, 11.6 ps after every other leaf, and its buffer
stands in tile buffer B's channel (82.6, 87.2 um). Without that leaf the
skew would be 38.2 ps. The earliest register is ``short_cursor[6]`` of the
bar index, in the bar channel. The leaves come from ``CLOCK_LEAF_TABLE`` of
``scripts/clock_report.tcl``.

``python3 scripts/power_breakdown.py build/signoff_mem256_layout --before
build/signoff/compact_c4_rest --macro-mw fakeram7_256x256=16`` gives each
macro's own power from its Liberty view. The stated power must be named,
or the script's groups miss sign-off's total by 32 mW and it stops. The
two 256x256 macros draw 0.441 and 0.444 mW against 1.767 mW for the four
256x128 macros that they replace, because a set now takes one macro access
where it took two. All macros draw 7.15 mW
against 8.04 mW, and the total falls by 0.8 mW. The worst drop lies on VDD
inside the bar macro (188.6, 134.5 um) and VSS inside the short-bar macro,
since each 256x256 takes its stated 16 mW from one footprint.

The checks of ``flow/mem256.mk`` passed on ``m5``: ``mem256-check-floorplan``
(13 of 13 on the placement of ``m4``, which ``m5`` keeps),
``mem256-check-floorplan-cross``, ``mem256-check-routed`` (on the ECO's
figures), ``mem256-check-route`` (every corner, SLVT 5.52%),
``mem256-spare-check`` (64 clusters, every kind within 22.7 um),
``mem256-check-banned``, ``mem256-equivalence`` (``EQUIVALENT (exit 0)``, 16
macros compared at their pins), ``mem256-scan-shift`` (eight chains),
``mem256-four-state-netlist``, ``mem256-four-state-netlist-planted`` and
``mem256-zones``. ``make handoff HANDOFF_DESIGN=mem256`` wrote and read back
every view in 84 s, and ``make doc/layout_mem256.png`` draws the routed
layout with the memory gates and spare clusters marked, at the compact
picture's scale. The hand-off takes its database from the route stage, which
in ``m5`` equals the ECO's layout.

Failed and open
---------------

On ``m2`` the ``sdc`` group failed in each mode on the derate of the new
macro::

    fail derate/func: u_bar_index.u_bar_sram.u_macro, u_bar_index.u_short_sram.u_macro:
    derated 5%, with a typical view only (at least 10% each way)

The released constraints derate only ``fakeram_256x128`` and
``fakeram_256x64`` by 10%. The derivative's own constraints add
``fakeram7_256x256``, and the group passes on ``m4`` and ``m5``. The
``goals`` group was not part of the ``m4`` and ``m5`` runs. On ``m2`` it
could not measure the tile latency, which comes from the bench, and passed
the die and power goals.

``mem256-check-floorplan-cross`` runs the floorplan check with the
derivative's settings on the compact placed layout, which must exit 1 with
a failed macro row::

    FAIL macro count and kinds, 12xfakeram_256x128, 2xfakeram7_256x256, 2xfakeram_256x64
    FAIL macro zones, stacks and pin sides
    floorplan check: 11 passed, 2 failed
    compact_layout: rejected, as it must be

The check of the tree's levels in ``scripts/clock_report.tcl`` failed on a
scratch copy of the routed database with an ``AO21x1`` planted before the
root buffer (13,867 sinks not traced to a port). The compact design's
floorplan, cross, spare, zone and clock checks gave the same rows as before
these scripts changed, and its hand-off views were written and read back
again into a scratch folder.

The logic groups ran on ``m2`` with ``signoff run
signoff/cce_slice_mem256.toml --only lock,size,equiv,rtl,structure,crossings
--out build/signoff_mem256_logic`` (8 minutes) and passed. The ``rtl`` group
rests 10 of its 44,212 compare points, all in the glyph matcher's
signature, on 20,000 random cycles.

The logic groups were not run again on ``m5``. Its synthesis is that of
``m2``, but the final netlist gained the feed buffer and the route's own hold
buffers, so ``equiv`` and ``gatesim`` on the final netlist must be rerun.
``make mem256-equivalence`` proved the ``m5`` netlist equal to the RTL
(``EQUIVALENT (exit 0)``, 16 macros compared at their pins).

Not run on these runs: the function groups, ``gatesim``, the logic groups,
the decks and ``lvs``, which the whole sign-off runs.
