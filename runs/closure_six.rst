Six-engine closure
==================

These runs take the frozen RTL with six bar engines (commit ``ccc063a``)
through the flow on 8 threads, in the build folder ``build/cce_slice``, with
trials beside it. The first run of the unchanged flow gave the outline that
the specification's die area goal was set from, and met every limit:

=========================================== =======================
figure                                      value
=========================================== =======================
die                                         292.302 x 196.290 um
core                                        287.982 x 191.970 um
router setup / hold (ps)                    +54.2 / +10.6
router markers, overflow                    0, none
``core_clk`` skew SS / TT / FF (ps)         38.8 / 33.4 / 32.6
``core_clk`` insertion at SS (ps)           314.0
sign-off setup / hold (ps)                  +68.9 at SS / +9.9 at FF
=========================================== =======================

Clock skew
----------

The skew script's earliest and latest sinks, and every clock pin's
arrival on the extracted wires, were read on the routed layouts of five and
six engines::

    five engines  SS core_clk: 12984 sinks, insertion 261.8 to 313.5 ps, skew 51.7 ps
                    earliest u_pixel_in.cache_cleared$_SDFF_PP0_/CLK
                    latest   u_tile_buffer.g_buffer[0].g_bank[0].u_sram.u_macro/clk
    six engines   SS core_clk: 13738 sinks, insertion 275.2 to 314.0 ps, skew 38.8 ps
                    earliest u_pixel_in.pix_beat[64]$_DFFE_PP_/CLK
                    latest   u_tile_buffer.g_buffer[0].g_bank[0].u_sram.u_macro/clk

At five engines the registers spread over 32.4 ps, and three memory clock
pins (tile buffer 0 banks 0 and 2, staging bank 1) came up to 19 ps after
the last register. Their buffers stand beside a leaf whose input arrives
near the median, 60 to 75 um from the memory, and drive that wire alone. At
six engines the tree is one level deeper for most registers (path depth 8 to
10 against 7 to 9), which moved the registers 13 ps later, while the same
memory pin stayed at 314 ps. The registers then spread over 38.2 ps and set
the skew. So six engines did not mend the tree. The memories were hidden by
a wider register spread.

Within a leaf the registers lie within 5 ps of each other. The spread is
between leaves, and a few branches at each end make it: ungated leaves in
the upper part of tile buffer B's channel 14 ps before the median, the
leaves of engines 0 and 1 and five memory buffers 15 to 24 ps after it. The
tree builder reported 25.3 ps on its placement estimate. Arrivals estimated
on the global routes, with the trunk on M6 and M7, matched the routed ones
leaf by leaf to 3.5 ps (correlation 0.88 over 447 leaves), against 6.6 ps
and 0.64 on a placement estimate with the M6 and M7 clock-wire values. The
sign-off figures of the unchanged flow come from ``signoff run --only
slack``. Two settings of the builder did not help:

=============================== ========== ========== ========== ==========
routed run                      skew SS    skew TT    skew FF    setup (ps)
=============================== ========== ========== ========== ==========
unchanged flow                  38.8       33.4       32.6       +54.2
skew bound 20 ps                42.0       38.3       35.8       +37.5
clock wires priced on M6 and M7 38.9       32.3       34.7       +60.7
=============================== ========== ========== ========== ==========

The clock stage now routes the design globally after the tree and resizes,
from the root down, the buffer at the head of each branch whose leaves all
lie more than 6 ps off the median (``flow/clock_balance.tcl``). Four
versions were routed:

======================================== ======== ======== ======== ======== ======== =============
balancing                                skew SS  skew TT  skew FF  setup    hold     sign-off hold
                                                                    (ps)     (ps)     at FF (ps)
======================================== ======== ======== ======== ======== ======== =============
three passes, SLVT or RVT, judged at SS  32.0     27.1     27.8     +55.7    +8.7     not run
one pass, SLVT or RVT, judged at SS      31.6     24.0     25.6     +53.0    +11.5    +0.6
one pass, SLVT only                      37.3     29.6     28.7     +41.1    +8.8     not run
one pass, SLVT or RVT, judged at SS, FF  32.5     24.5     24.4     +61.4    +8.8     +10.0
======================================== ======== ======== ======== ======== ======== =============

Setup and hold in that table are the router's. Later passes widened the
estimated spread again, since every new size loads the net above it. With
the sizes judged at SS alone, RVT leaves made the pixel input registers
arrive 31 ps after the mean at FF, and sign-off found hold on
``s_axis_pix_tuser[0]`` to ``u_pixel_in.buffer_desc[36]`` at 0.6 ps::

    0.0006   slack (MET)   u_pixel_in.buffer_desc[36]$_DFFE_PP_/D  (func, FF)

SLVT sizes alone cannot slow the early branches enough. The kept version
judges each size at SS and FF together and gives that input 19.7 ps. A first
version, which tried every size and flavour at every leaf, took over eight
minutes in the clock stage and was dropped; its routed layout met setup by
38.5 ps and hold by 8.6 ps. After balancing the memory pins lie inside the
register spread (286.6 to 306.2 ps against 278.7 to 311.1 ps at SS), and
the latest registers are engine 0's pixel registers in the south strip.

Placement density
-----------------

The zones' free rows are 63% full in tile buffer B's channel and the
centre, 52% in the bar indexes, and 22%, 12%, 4% and 0.2% in the channels
of tile buffer A and the glyph index, the output zone and the input
channel (``build/pd8/density.py`` on the routed DEF, 10 um bins, and the
congestion picture of the placed layout). The RUDY map shows no hot spot in
the centre. The crowding was judged by what it costs:

- Setup: the worst routed paths run inside the engines (``y_off`` to
  ``short_sig``) and from the engines to the address pins of the tile buffer
  banks, with 54 to 73 ps to spare at SS.
- Hold: of 1,954 hold buffers, 990 pad scan inputs between neighbouring
  flops, which follows the skew. Balancing the tree took them to 1,807.
- Routing: no overflow at global routing and no router marker.

A placement with a density target of 55% (``place_density``, from the same
floorplan) spread the logic into the channels, the glyph zone and the
output zone, and lost setup at placement:

============================= ============ ============
placement                     density 70%  density 55%
============================= ============ ============
worst setup slack (ps)        +80.4        +38.2
worst hold slack (ps)         +9.3         +20.9
instances                     89,702       90,968
cell and macro area (um2)     35,160       35,286
glyph zone, share of rows     11.8%        47.6%
global route overflow         none         none
============================= ============ ============

The zones, the stacks and the density target stay as they are.

Results
-------

The layout in ``build/cce_slice``, with sign-off's figures from ``signoff
run --only slack``, ``--only clocks,electrical,sdc,constrained,exceptions``
and ``--only placement,macros,grid,routing,power,ir,drc,lvs``:

========================================= ==================================
figure                                    value
========================================= ==================================
setup slack func SS / TT / FF (ps)        +67.9 / +221.7 / +277.6
hold slack func SS / TT / FF (ps)         +25.0 / +17.1 / +10.0
setup slack shift SS / TT / FF (ps)       +1,452.3 / +1,597.6 / +1,679.7
hold slack shift SS / TT / FF (ps)        +25.0 / +17.1 / +10.0
clock skew, port skew (ps, sign-off)      27.3, 11.1
clock slew at TT (ps)                     34.0
``core_clk`` skew SS / TT / FF (ps)       32.5 / 24.5 / 24.4
``core_clk`` insertion SS / TT / FF (ps)  311.1 / 241.2 / 207.3
``axil_clk`` insertion at SS, skew (ps)   302.0, 1.4
router setup / hold (ps), markers         +61.4 / +8.8, 0
die, core (um)                            292.302 x 196.290, 287.982 x 191.970
utilization, aspect (check-route)         61.92%, 1.5001
placed cells (sign-off)                   82,015
cell area, macro area (um2)               11,229.8, 23,876.2
SLVT share                                7.15%
IR drop at SS, VDD / VSS                  1.64% / 1.64%
power (mW)                                207.1, 188.5 of it in the memories
hold buffers                              1,807
========================================= ==================================

All 14 sign-off groups named passed. ``make check-route``,
``check-floorplan`` (10 checks), ``check-routed``, ``equivalence-routed``
(EQUIVALENT) and ``scan-shift-routed`` (8 chains) passed. The feed points in
``signoff/cce_slice.toml`` now follow the six-engine outline, whose last VSS
strap moved from x = 277.16 to 287.16 um. Slack, power and IR drop rest on the
memories' typical-only views and stated power, so they are estimates.

The clock stage takes about two minutes longer than before (196 s against
66 s, on a loaded machine), almost all of it in the balancing. The rest of
sign-off (bench, gate-level runs, structure, crossings, equivalence, rtl,
mutants, coverage) was not run on this layout.
