Himachal-CCE plan
=================

Himachal-CCE is one ClearCodec tile encoder slice, ``cce_slice``, closed as a
single flat block on ASAP7 at 1,066.5 MHz. Eight slices sit on the chip, one
for each remote session of up to 3840x2160 at 60 Hz. A tile of up to 64x64
BGRX pixels arrives at one pixel per cycle, is written into one of two tile
buffers, and leaves as one ClearCodec message on a 64-bit stream to the host
DMA. What you see at the ports and registers is specified in
``doc/interface.rst``. This document is the rest of the specification: the
units, the pipeline and its budgets, clocks and resets, floorplan, clock
tree and power grid.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - memories
   * - ``cce_clock_reset``
     - reset synchronizers and test bypass, divide-by-two gate, forwarded
       clock
     -
   * - ``cce_axil_regs``
     - AXI4-Lite slave and register file on ``axil_clk``
     -
   * - ``cce_pixel_in``
     - stream slave, descriptor, pixel broadcast, tile writer, buffer
       ownership, index clear and cache reset sequence
     -
   * - ``cce_tile_buffer``
     - two tile buffers, per-bank arbitration among the writer and the
       engines, emission reads
     - 8 x ``fakeram_256x128``
   * - ``cce_glyph_matcher``
     - glyph signature, lookup request
     -
   * - ``cce_glyph_index``
     - 1,000 used sets of 4 ways, read, compare and insert
     - 4 x ``fakeram_256x128``
   * - ``cce_residual_coder``
     - residual byte count, residual runs at emission
     -
   * - ``cce_bar_engine`` (x ``NUM_BAR_ENGINES``)
     - signatures of four columns of a band, one row a cycle
     -
   * - ``cce_bar_index``
     - job dispatch, lookup sequencer, bar and short-bar index, result
       table, commit, drop and sweep
     - 4 x ``fakeram_256x128`` (2 + 2)
   * - ``cce_subcodec_coder``
     - palette of 64 colors, RLEX and raw byte counts and emission
     -
   * - ``cce_stream_packer``
     - layer choice, descriptor and header, band emission
       (``cce_band_emitter``), byte packing, staging FIFO, stream master
     - 2 x ``fakeram_256x64``

Memories, clock gates and synchronizers are instantiated only through their
wrappers (``cce_sram_256x128``, ``cce_sram_256x64``, ``cce_clock_gate``,
``cce_sync``). The glyph matcher, the residual coder, each bar engine, the
subcodec coder and the stream packer have their own clock gate, enabled while
they hold work and while their domain is in reset.

A tile buffer row holds four horizontally adjacent pixels. Pixel ``(x, y)``
lies in bank ``y mod 4``, row ``16 * (y div 4) + (x div 4)``, lane ``x mod
4``. Each lane is ``{index, R, G, B}``, where the index is the pixel's
palette index, written by the tile writer once the palette stage has seen the
pixel. Four consecutive rows of a column lie in four different banks and can
be read in one cycle.

Tile flow
---------

A tile is encoded in two passes over its buffer.

Analysis runs while the tile arrives. The glyph signature, the residual runs
and the palette are gathered from the incoming stream. When a band's 32 rows
are in the buffer, the bar index hands its column groups (four columns each)
to the engines in turn, group ``k`` of the tile to engine ``k mod
NUM_BAR_ENGINES``. An engine reads one row of its four columns per cycle and
keeps three signature registers for each column: the bar, the short bar since
the first pixel that differs from the background, and a copy of the latter
taken at each differing pixel. After the last row it shifts in the length
words and offers its four lookups in column order.

The lookup sequencer takes lookups strictly in message order, whichever
engine is ready. Each lookup is a read, compare and write on one set of the
bar index and one of the short-bar index:

======== ===============================================================
cycle    action
======== ===============================================================
0        engine offers the signatures; the sequencer accepts
1        both sets are read
2        tags and ages of eight ways are compared; kind and victims chosen
3        inserts written; result stored in the result table
4        next lookup's read at the earliest
======== ===============================================================

There is no bypass, since the next read follows the write. A lookup without
contention answers within four cycles, and an assertion in the bar index
checks it. When the tile's last lookup is done, the bands byte count is
final.

The layer choice follows the last of the four results (glyph, residual,
subcodec, bands). The bar index then commits or drops the tile's inserts,
sweeps four sets of each index, and lets the next tile's lookups start once
the emission has released the result table.

Emission writes the descriptor beat and the header, then the chosen layer
from the tile buffer and the held per-bar results, through the byte packer
into the staging FIFO and out to the stream. While one buffer is in either
pass, the next tile fills the other.

Throughput and latency
----------------------

The requirement is a latency of 8,192 cycles from a tile's first pixel to its
last output beat, whatever the content, with full-rate input and the sink
ready. The largest message is an uncompressed 64x64 tile: 12,288 pixel bytes
and 27 header bytes, 1,540 beats and one descriptor beat.

The budget of a worst-case 64x64 tile, in core cycles:

=========================================== ==================
step                                        cycles
=========================================== ==================
arrival of 4,096 pixels                     4,096
last band: 64 lookups at one per 3 cycles   192 after its rows
last band: 16 column groups, 32 rows each   at most 128 x 4 / min(N, 4)
layer choice and header                     about 10
emission of 1,541 beats                     1,541
staging FIFO and output register            about 5
total                                       about 5,900
=========================================== ==================

The engines read 32 rows for a group and share four banks, so their time for
the last band is 16 groups x 32 rows over at most four readers: 512 cycles at
``N = 2`` and 128 cycles at ``N >= 4``. The lookups of that band (192 cycles)
overlap those reads. The first band's lookups finish while the second band
arrives. So the latency stays near 6,000 cycles at every engine count from
two to seven, against 8,192.

The sustained rate is set by the input: one 64x64 tile every 4,096 cycles.
A 3840x2160 frame is 2,040 tiles (about 8.4 million pixels), so a slice
serves about 127 frames a second at any engine count, against the 60 Hz head
and the 20 Hz floor at two engines. The bar lookups of a tile need at most
384 cycles and the engine reads at most 2,048 at two engines, both well
inside the 4,096-cycle tile interval.

The engine count therefore sets only the size.

The size was first measured through placement on the RTL of commit
``78ff323``, with the bench's workload run (back-to-back 64x64 tiles, mostly
uncompressed, sink always ready) for the latency. That count took every
placed instance, tap cells included, and put five engines nearest the
planned 82,000 placed cells. The specification's figure is compared with
sign-off's ``placed_cells``, which leaves out tap cells, fill, decap and the
macros, so the count was taken again that way on the routed layout of every
engine count, from the RTL of commit ``ccc063a`` (``runs/size_study.rst``,
section Engine count, ``signoff run --only placement`` on each routed
layout):

=========== ============ ============ =========== ============ ==========
engines     cells,       placed       die (um2)   instances    latency,
            synthesis    cells,                   after        cycles
                         routed                   placement
=========== ============ ============ =========== ============ ==========
2           49,775       58,459       52,565      66,119       6,358
3           55,388       63,977       53,785      72,406       6,165
4           59,859       69,713       54,869      77,549       6,048
5           66,180       76,239       56,116      83,779       6,019
6           71,348       81,715       57,376      89,227       6,008
7           76,487       88,359       58,485      95,324       6,017
=========== ============ ============ =========== ============ ==========

The synthesis cells, routed placed cells and die come from the routed runs
of ``ccc063a``. The instances after placement and the latency come from the
placement runs of ``78ff323`` (``size_n2`` to ``size_n7`` and ``place_n5``
in ``runs/runs.csv``), whose latencies were first recorded in
``runs/size_study.rst`` at commit ``8b70f71``.

An engine costs about 5,600 cells in synthesis and 5,900 placed cells on the
routed layout. Six engines give 81,715 placed cells, 0.3% under the
specification's 82,000, against 76,239 (7% under) at five and 88,359 (8%
over) at seven, so ``NUM_BAR_ENGINES`` defaults to 6 (``rtl/cce_slice.sv``).
The six-engine die of 57,376 um2 lies within the specification's
58,000 um2, and seven engines would not (58,485 um2). The latency stays near
6,000 cycles, and the frame rate is the input's limit of 127 frames a second
at every count. The review table gives the change of count as DR-26
(``doc/design_review.rst``).

Protocol models
---------------

The bar tracking was model-checked before its RTL, with a message-level model
and a cycle model of the lookup and commit pipeline with two engines
(``model/models.rst``, ``make model``). Neither found a fault in the rules as
specified. The runs settled these points, which the RTL follows:

- The stamp range must exceed the cache size plus the inserts of one sweep
  pass, or an entry's age can wrap. The real sizes meet it with room
  (32,768 + 8,192 < 65,536 for bars, 16,384 + 8,192 < 32,768 for short bars).
- The sweep alone cannot stand in for the drop scrub, because it visits four
  of 256 sets a tile. A dropped tile's inserts are scrubbed set by set.
- The next tile's first lookup waits for both the previous tile's scrub and
  sweep and the release of its results. A dropped tile releases its results
  at once, so the release alone does not order the scrub.
- An uncontended lookup answers in three cycles of the model, so one more
  register stage would still meet the 4-cycle limit, and two would not.

Each property was also seen to fail on a deliberately broken rule
(``make faults`` in ``model/``). The bench covers the same cases with real
sizes: run ``bars`` for the drop, the same-tile repeat and repeats across
engines, run ``lap`` for the age limit at both cursors' laps.


Clocks and resets
-----------------

============== ============================= ============ =================
SDC clock      source                        ``func``     ``shift``
============== ============================= ============ =================
``core_clk``   port ``core_clk``             0.9376 ns    10 ns
``axil_clk``   output of the divider gate    1.8752 ns    follows core_clk
``axil_aclk``  output port, from axil_clk    1.8752 ns    follows core_clk
============== ============================= ============ =================

Every clock has 30 ps setup and 8 ps hold uncertainty with 5% OCV. The
divider is a clock gate whose enable is a toggle register on ``core_clk``,
so ``axil_clk`` rises with every second core edge from the same tree. Paths
between ``core_clk`` and ``axil_clk`` are synchronous and fully timed, except
that the core reset's release reaches the register port's ready outputs in
one ``axil_clk`` period, since the divider passes no ``axil_clk`` edge in the
two core cycles after that release. The core acts on a register write only in the core cycle that ends at the
``axil_clk`` edge of the write.

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``core_clk``. The divider takes both edges of both reset pins
through their own synchronizers, so it starts and stops only on a clock edge
and after a whole pulse. It stops for a core reset alone and runs whenever
``axil_aresetn`` is low. ``axil_aresetn`` is released through a two-stage
synchronizer on ``axil_clk``. Registers behind the synchronizers have
synchronous resets, since the kit's scan flops have none, and the handshake
outputs are gated by the synchronizer outputs so nothing is accepted once a
reset pin falls. The register port's ready outputs, its handshakes and its
performed write are also gated by the core reset's synchronizer output,
because the registers behind the port are the core's and the divider runs on
for up to four core cycles after ``core_rst_n`` falls. The frozen RTL lacks
that gate, and every later design takes it from ``eco/port/rtl.patch``. In test mode the synchronizers are bypassed from the pins
and the divider gate is held open. Each bypass is one kit cell behind its
own wrapper, so that synthesis cannot merge the pin into the logic behind it
and the pin reaches only the synchronizers in functional mode.

Floorplan
---------

The core is a rectangle 1.5 times as wide as tall, sized for 62% starting
utilization (standard cells and macros over the core). The macros stand
upright in stacks of two, 168 um tall, with their pins on the side that faces
the logic they serve (``R0`` puts the pins west, ``MY`` east). The zones run
west to east in the order of the data flow.

==================== =========== =========================================
zone, west to east   width (um)  contents
==================== =========== =========================================
input channel        12          pixel pins, input registers, tile writer
tile buffer A        50          two stacks facing a 16 um channel with
                                 the bank registers
tile buffer B        50          the same
centre               56          bank arbiters, bar engines, residual coder
bar indexes          50          two stacks facing the lookup pipeline
glyph index          45          two stacks facing the glyph matcher
output               32          subcodec coder, stream packer, staging
                                 stack against the east edge, stream pins
==================== =========== =========================================

A zone of two stacks is 2 x 16.72 um of macros and a channel of 16 um, which
leaves room for the bank registers and the read multiplexers of one buffer.
The strips of about 14 um above and below the stacks hold the clock and reset
unit, the register file and the test logic in the southwest, and
cross-routing. Signals cross the macros on M5 to M7, use M1 to M7 only, and
M8 and M9 carry power only.

The macros cover 23,876.2 um2 (16 x 1,404.5 and 2 x 702.2). The plan's
estimate of 82,000 cells gave a core of about 295 x 197 um. The outline is
fixed from the netlist of the frozen RTL with six bar engines (RTL of commit
``ccc063a``, constraints of commit ``2e871d6``), whose standard cells cover
10,358.1 um2 with each flop counted at its scan size. At 62% the core needs
55,216.6 um2, which at 1.5 : 1 on the row and site grid gives:

================ ===================
figure           value
================ ===================
core             287.982 x 191.970 um (55,283.9 um2)
die              292.302 x 196.290 um (57,376.0 um2)
core margin      2.16 um on each side
================ ===================

The zones keep their order with widths scaled to fit.

The placer packs the logic up to its density target of 70%, mostly between
the stacks of tile buffer B and the bar indexes, and leaves the input
channel, the channel of tile buffer A, the glyph channel and the output zone
nearly empty. On the routed six-engine layout the standard cells fill these
shares of each zone's free rows:

============== ======= ========= ==============
zone           cells   hold      share of rows
============== ======= ========= ==============
input channel  31      1         0.2%
tile buffer A  4,710   179       21.7%
tile buffer B  15,657  433       62.9%
centre         45,540  663       63.6%
bar indexes    12,897  364       52.3%
glyph index    2,036   136       12.3%
output         1,144   31        3.8%
============== ======= ========= ==============

The crowding costs no measured margin, so the zones and the density target
stay. The worst setup paths run inside the engines and from the engines to
the address pins of the tile buffer banks, and keep 67.9 ps at SS in
sign-off. Most hold buffers (999 of 1,807) pad the scan inputs between
neighbouring flops of a chain, which follows the clock skew rather than the
density. Global routing ends without overflow and the router leaves no
marker. A placement at a density target of 55% spread the logic into the
channels and the east (48% of the glyph zone's rows) but lost 42 ps of setup
slack at placement, 38.2 ps against 80.4 ps (``runs/closure_six.rst``).

Clock tree
----------

``core_clk`` enters at the southwest corner. Most sinks, the engines, the
tile buffers and the indexes, lie in the far half, and the farthest are about
490 um of wire from the root. Repeated LVT buffers cost about 0.42 to 0.55
ps/um at SS, which gives 350 to 455 ps against the 380 ps limit, so the
trunk uses SLVT buffers on M6 and M7 with its own clock-wire RC, about 0.35
ps/um (170 ps to the centroid of the sinks), and a balanced tree of three to
four SLVT levels (about 110 ps) fans out from there. Each engine's and
coder's clock gate sits at a tap of the tree, and the ungated taps are padded
by the gate's delay (40 to 55 ps), since that delay alone would spend most of
the 60 ps skew limit. The divider gate is tapped one level above the core
leaves, and ``axil_aclk`` leaves it for its south pin. The aim is about 340 ps
of insertion and 40 ps of skew at freeze, leaving room for the kit update's
wire capacitance. The SRAM clock pins join the register tree.

The tree builder balances the tree on placement estimates, which miss the
routed arrival of a leaf by up to 20 ps. On the six-engine netlist the routed
tree then spread by 38.8 ps at SS, and a few branches at either end set that
figure: ungated leaves in the upper part of tile buffer B's channel arrived
14 ps before the median, and leaves of engines 0 and 1 and five memory buffers 15 to 24 ps
after it. The clock stage therefore routes the design globally once the tree
is built, since the global routes give each leaf's routed arrival to about
3.5 ps, and resizes the buffer at the head of every branch whose leaves all
lie more than 6 ps early or late, from the root down (``flow/clock_balance.tcl``).
A late branch takes a larger SLVT buffer, an early one a smaller SLVT or an
RVT buffer. Each size is judged at SS and FF together, since an RVT buffer
chosen at SS alone left a branch late at FF and the hold of a pixel input
0.6 ps in sign-off. A size is kept only if the slew at the branch's register
clock pins stays within 50 ps at SS, or within what it was. Clock gates and
the divider gate are not touched.

============================== ======= ======= ======= ===============
``core_clk`` skew (ps)         SS      TT      FF      insertion at SS
============================== ======= ======= ======= ===============
five engines                   51.7    44.4    43.5    313.5
six engines, tree as built     38.8    33.4    32.6    314.0
six engines, branches balanced 32.5    24.5    24.4    311.1
============================== ======= ======= ======= ===============

The five-engine tree spread 32.4 ps over its registers, and three memory
clock pins, each driven over 60 to 75 um of wire from a buffer beside a
median leaf, arrived up to 19 ps after the last register. At six engines the
registers themselves spread by 38.2 ps, so the memory pins no longer stood
out (``runs/closure_six.rst``).

``axil_clk`` reaches its registers at 302.0 ps at SS with 1.4 ps of skew.

Power grid
----------

The grid has M1 rails, straps on M5 to M7 where the macros' M4 rails and the
cell rows need them, and a mesh of M8 and M9 straps over the whole core,
1.6 um wide and 10 um apart on each rail. The chip grid feeds the block's M9
straps at points 30 um apart on each rail over the whole core, VDD and VSS
offset by 15 um. Sign-off gets exactly those points as its sources.

The macros take 138 mW (16 x 8 mW and 2 x 5 mW), about 2.4 W/mm2 over the
block and 4 W/mm2 over a four-macro zone. With point feeds most of the drop
is the spreading of each point's current into the mesh, which grows with the
mesh's resistance per square (0.4 ohm a square times pitch over width on M8
and M9). A mesh as sparse as the feeds (1.6 um straps 30 um apart) dropped
5.4% at SS, and the 10 um mesh drops 1.9% (``runs/signoff_first.rst``). On
the six-engine layout, fed at 77 VDD and 66 VSS points that follow its
outline, the worst drop at SS is 1.64% (10.3 mV) on each rail, at a
short-bar index bank (``runs/closure_six.rst``). It rests on the stated
macro power and the typical-only memory views, so it is an estimate.

Speed grade of 1,188 MHz
------------------------

A head with the CTA-861 timing of televisions at 3840x2160 and 60 Hz has a
594 MHz pixel clock, so its slice runs ``core_clk`` at 1,188.0 MHz (841.75
ps) and the register port at 594.0 MHz (1,683.5 ps). The grade is the RTL of
commit ``ccc063a`` laid out again at these periods on the updated kit, in
the outline, pins, macro places and grid of the released ECO layout, so that
the chip can put either grade in the same slot. Its flow runs in
``build/cce_slice_1188`` (``make grade``) with the settings of
``flow/cce_slice_1188/config.tcl``, which take the released ones and change
the following:

- Synthesis bars the 99 cells of the kit update along with the released
  ones, and estimates wires with the updated layer RC, as does every later
  stage through the kit copy in ``build/kit``.
- The floorplan takes the die, every macro's place and orientation and every
  pin shape from the released ECO's routed layout, and builds the released
  grid on the same core, which gives the same 77 VDD and 66 VSS feed points.
- The functional constraints are the released ones at 841.75 ps
  (``constraints/cce_slice_1188.func.sdc``, written by ``make
  grade-constraints``). The shift constraints are the released ones.

Every budget follows the period as the released constraints derive it:

=============================== ============ ============
port budget                     released     grade
=============================== ============ ============
pixel stream                    420 ps       420 ps
encoded stream                  375 ps       375 ps
register port, at ``axil_aclk`` 940 ps       940 ps
``core_rst_n`` and test ports   468.8 ps     420.9 ps
``axil_aresetn``                937.6 ps     841.75 ps
reset pins to synchronizers     1,875.2 ps   1,683.5 ps
every port in scan shift        4,000 ps     4,000 ps
=============================== ============ ============

The grade's netlist has 71,419 cells (71,348 at 1.0 by the same count) and
places at 35,202 um2 of design area against 35,160 um2. Its standard cells
cover 10,402.0 um2 with each flop at its scan size, and the macros 23,876.2
um2, so in the released core of 55,283.9 um2 it starts at 62.00%
utilization, the released target, which ``make grade-check-route`` holds it
to within a point.

The tree keeps the released structure and its balancing step. The grade's
closure differs from the release in three places, each from a path that
sign-off or the flow reported (``runs/grade_closure.rst``):

- The clock stage repairs on the global routes that the balancing step
  makes, not on the placement estimate. The estimate put each memory's clock
  pin about 40 ps late at FF, because it times the wire from the memory's
  leaf buffer to the pin at the clock-wire RC, and hold repair then padded
  the memories' inputs, including the address pins on the longest paths.
- Hold repair keeps 20 ps of setup slack on every path that it delays, so
  that a hold delay goes on the short branch of a path where the long one
  cannot pay for it.
- The route stage reads the constraints once the wires are estimated, and
  again on the extracted wires for its report, so that the port budgets'
  reference pin is the one nearest the mean arrival, as sign-off chooses it.
  Its hold repair aims 10 ps past zero on the global routes, as released,
  and 16 ps past zero once the route is extracted, since sign-off reads some
  scan input paths at FF up to 6 ps worse than the flow.

Spare cells
-----------

The spare base (``cce_slice-spare``) is the released ECO layout with 64
clusters of spare cells added, ready for metal-only changes. ``make spare``
builds it in ``build/cce_slice_spare`` from the ECO's routed database
(``eco/spare.tcl``), and ``signoff/cce_slice_spare.toml`` signs it off with
the locked limits, the updated kit at every corner and the ECO's feed
points. Every released instance keeps its master, place and orientation,
only fill is taken out where a cluster goes, and the routing is
incremental.

Each cluster holds one cell of each kind below, all LVT except the flops,
which are the design's own scan flop: 12,799 of its 12,966 ``SDFHx1`` are
RVT.

======= ========================= =========================================
kind    master                    note
======= ========================= =========================================
inv1    ``INVx1_ASAP7_75t_L``
inv2    ``INVx2_ASAP7_75t_L``
buf1    ``HB1xp67_ASAP7_75t_L``   the kit's smallest buffer
buf2    ``BUFx2_ASAP7_75t_L``
nand2   ``NAND2xp5_ASAP7_75t_L``
nor2    ``NOR2x1_ASAP7_75t_L``    no xp5, and xp33 is banned
and2    ``AND2x2_ASAP7_75t_L``    the smallest AND2
or2     ``OR2x2_ASAP7_75t_L``     the smallest OR2
aoi22   ``AOI22xp5_ASAP7_75t_L``
oai22   ``OAI22xp5_ASAP7_75t_L``
xor2    ``XOR2xp5_ASAP7_75t_L``
xnor2   ``XNOR2xp5_ASAP7_75t_L``
flop0   ``SDFHx1_ASAP7_75t_R``    scan flop, only ``QN``
flop1   ``SDFHx1_ASAP7_75t_R``
tielo   ``TIELOx1_ASAP7_75t_L``   drives ``spare_cNN_lo``
tiehi   ``TIEHIx1_ASAP7_75t_L``   drives ``spare_cNN_hi``
======= ========================= =========================================

An instance is named ``spare_cNN_<kind>``, with the cluster index ``NN``
from 00. Every gate input and each flop's ``D`` are on the cluster's
``spare_cNN_lo``, so every spare output is a defined constant (0 for the
buffers, AND2, OR2 and XOR2, 1 for the others), and the outputs are left
open. The clusters whose flops stand apart (below) tie their gates to
``spare_cNN_hi`` instead. A spare is free while all its inputs are on its
cluster's tie nets.

Where the clusters go
~~~~~~~~~~~~~~~~~~~~~

``eco/spare_grid.tcl`` finds the zones by query: the macro columns, the
halo as the row-free margin around each macro (1.03 um beside, 1.02 um
above and below), and as a macro channel each gap whose macros on both
sides face it with their pins. The four channels run the full height of the
stacks, from 12.96 to 183.12 um:

================ ============== ============
channel          x (um)         width (um)
================ ============== ============
tile buffer A    31.0 to 45.4   14.4
tile buffer B    79.8 to 94.2   14.4
bar indexes      183.5 to 197.9 14.4
glyph index      232.3 to 241.5 9.2
================ ============== ============

A column of clusters runs down each channel at no more than 50 um, so the
170.2 um of the stacks take 4 clusters at a pitch of 42.5 um, at y = 34.2,
76.8, 119.3 and 161.9 um. Every other zone gets a grid of at most 30 um,
each cluster in the middle of an equal share of its zone:

============================== ================ ================ ========
zone                           x (um)           y (um)           clusters
============================== ================ ================ ========
four channels                                                    4 x 4
input zone                     2.2 to 14.3      13.0 to 183.1    1 x 6
centre                         110.9 to 166.8   13.0 to 183.1    2 x 6
output zone                    258.2 to 273.0   13.0 to 183.1    1 x 6
south of the staging stack     273.0 to 289.7   13.0 to 54.0     1 x 2
north of the staging stack     273.0 to 289.7   140.2 to 183.1   1 x 2
south strip                    2.2 to 290.1     2.2 to 13.0      10 x 1
north strip                    2.2 to 290.1     183.1 to 194.1   10 x 1
total                                                            64
============================== ================ ================ ========

A cell in a channel lies at most half a pitch (21.3 um) above or below a
cluster and half the channel's width (7.2 um) beside it, so at most 22.5 um
from it. In the centre's shares of 28.0 x 28.4 um the figure is 19.9 um,
and in the strips' 28.8 x 10.8 um it is 15.4 um. The cells of a cluster
take the free sites nearest its point, largest first, and lie at most
1.8 um from its centre. The bound that the check holds is therefore 25 um
from every placed standard cell to the nearest free spare of each kind, the
channels' 22.5 um and 2.5 um for the cluster's own size.

The base holds 64 clusters of 16 cells, one of each kind, so 1,024 spare
cells. Against the released ECO's 85,867 placed cells (fill and tap cells
not counted, as sign-off counts them) that is 1,024 / 85,867 = 1.19%, and
1,024 / 86,956 = 1.18% of the spare base's own placed cells, which also
count the 65 buffers on the new chain links. The share of 1.5 to 2% that
was planned assumed about 20 cells a cluster: 64 clusters of 20 would hold
1,280 cells, 1.49%. The cluster holds one cell of each kind that a small
logic fix needs, so the base keeps 1.2%.

Clock and scan of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop is clocked only from an ungated ``core_clk`` leaf, a clock net
whose driver reaches the ``core_clk`` port through buffers and an even
number of inverters alone, so a register written while its unit idles
still sees the edge. The layout has 136 such leaves with scan flops on
them. Both flops of a cluster share a leaf, the nearest one with room. A
leaf within 10 um of the cluster always has room. A farther leaf takes one
cluster at most, and only while its clock slew at SS is within 35 ps,
because each branch delays and slows every register on the leaf: with the
nearest leaf alone, seven leaves took 76 of the 128 flops and arrived up to
21 ps later.

The ungated leaves lie up to 86 um from a cluster, and clock branches of
45 to 110 um gave the spare flops 62 to 96 ps of clock slew at TT, against
the limit of 60 ps. A flop pair therefore stays in its cluster only where a
flop of its leaf lies within 15 um, and otherwise stands 15 um from that
flop on the way to the cluster. The cluster's TIELO goes with the pair,
since a tie wire as long as the move left 0.35 ns of slew at the flops'
``D``, and the gate inputs of such a cluster are tied to its TIEHI instead
(outputs 1 for the buffers, AND2, OR2 and XNOR2, 0 for the others). This
moves 35 of the 64 pairs, so the flops and the TIELO miss the 25 um bound:
a cell in the southeast corner is up to 81 um from the nearest one. The
other 13 kinds keep it.

A clock buffer for the far clusters' flops, beside a leaf buffer and on its
parent net, was tried as well (``make spare-buffers``,
``runs/spare_buffers.rst``). The 35 far clusters share the 20 ungated
parent nets, at most three to a buffer and one buffer to a parent, so the
wires run 90 to 166 um. The trial met the reach for every kind and put the
spare flops inside the released clock spread, but left up to 87 ps of
clock slew at TT and moved released leaves below the tapped parents by up
to 15.7 ps, against 2 ps. The base therefore has no such buffer.

Each spare flop is stitched into one of the eight chains after a flop of
its own leaf where one is near, and the chain list gains it with the parity
of its ``QN`` (the parity of every later element flips). It takes the place
of the next flop's scan input on its net, so a link whose scan input is on
a functional net is used only where the spare stands within 5 um of it. A
scan input on a new link that lies more than 25 um from its driver gets a
buffer beside the driver, since the released hold buffers that drive some
links left up to 0.43 ns of slew at the end of such a link, against 0.32 ns.
The new links are then padded for hold to 15 ps on the global routes. The
buffers on the new links are named ``spare_hold_N`` and are counted apart
from the spares. A spare flop's ``SE`` joins the scan enable net of one of
the eight nearest design flops, the one whose half-perimeter it grows
least among those whose slew is under 200 ps and that hold no other
cluster's flops, because four spare flops on one ``INVx1`` net took its
slew to 0.36 ns.

``make spare-check`` (``scripts/check_spares.py``) holds a layout to this
section: 60 to 80 clusters numbered from 00, every kind in every cluster,
the flavours, none banned, the ties, each spare flop's leaf and chain, and
the 25 um reach for each kind. ``--allow-used`` counts spares that a
metal-only change wired into logic instead of failing them.

Revision 2
----------

Revision 2 (``cce_slice-rev2``) adds ``GLYPH_CONTROL`` at 0x01C and moves
``ID`` to 0x4343_4502 (``doc/interface.rst``). Its RTL is the released one
with ``eco/rev2/rtl.patch``, and its layout is a metal-only change on the
spare base (``make rev2``, ``eco/rev2.tcl``), signed off by
``signoff/cce_slice_rev2.toml`` against the spare base's base layers.

Logic of the change
~~~~~~~~~~~~~~~~~~~

The patch adds three flops and changes the next state of five released
registers, which the comparison of the two synthesized netlists confirms
(``scripts/compare_netlists.py``, ``runs/rev2_eco.rst``).

- ``GLYPH_OFF`` (``u_glyph_control.glyph_off``) is on the core clock. It
  takes ``wdata[0]`` at the register port edge that performs a write to
  0x01C with ``wstrb[0]`` set, which is the core edge with ``axil_phase``
  high, as the cache reset request is taken. A core reset clears it.
- Its read copy (``glyph_off_before``) takes ``GLYPH_OFF`` at every register
  port edge, so a read answered at the next edge returns the value from
  before a write performed at its own address handshake. A core reset
  clears it too.
- The tile's copy (``u_glyph_matcher.tile_glyph_off``) is loaded when the
  matcher sees a first pixel, one edge after the pixel input accepted it.
  It takes ``GLYPH_OFF`` as it was before that accepting edge: the read copy
  if that edge was a register port edge, where a write may have landed,
  and ``GLYPH_OFF`` itself otherwise. The matcher's eligibility at the
  tile's end is then ``pixel_count <= 1024`` and not the tile's copy.
- The read data bits 1 and 0 flip at address 0x000, bit 0 takes the read
  copy at 0x01C, and 0x01C is mapped for both responses.

On spare cells this is 63 gates and flops: ``GLYPH_OFF`` and its read copy
are the two flops of cluster 45 beside the register port, and the tile's
copy is a flop of cluster 57 beside the pixel input. The gates are:

================================================= =====
part                                              gates
================================================= =====
write decode into ``GLYPH_OFF``                   12
write response at 0x01C                           7
read decode of 0x000 and 0x01C                    5
read data bits 1 and 0, read response             6
three multiplexers and two reset gates            5
eligibility in the matcher                        2
inverters                                         4
buffers carrying ``GLYPH_OFF`` and the tile copy  5
buffer of the read copy for the read path         1
buffers for slew and load                         13
================================================= =====

The buffers carry ``GLYPH_OFF`` 220 um north to the tile's copy and the
copy 75 um east to the matcher. A net that misses a slew or load limit on
the global routes, held to 250 ps of slew where the cells allow 320 ps,
keeps its own loads, and the change's loads move to a spare buffer beside
its driver. Where a released net already carries a signal
that the change needs, such as ``read_addr == 0`` or the performed write,
the script finds it by function in the spare base's netlist
(``scripts/find_nets.py``, ``eco/rev2/signals.txt``) and reads it there.

Each gate takes the nearest free spare of a kind that serves it, and a
four-input gate with one pair tied stands in for a two-input one when it
lies 15 um nearer than a free two-input gate and the tie cells it needs lie
within 10 um of it. The gates of the three
registers reserve their spares first, since they sit on the paths with
the least slack. A path that missed would be mended by other spares or a
repeated net, never by a new cell.

Revision 3
----------

Revision 3 (``cce_slice-rev3``) is an all-layer spin that the chip can take
in place of revision 2. It has revision 2's registers and behaviour with
``ID`` at 0x4343_4503, and changes only how the memories and three register
groups are clocked, so every tile leaves on the same cycle as in revision 2.
Its RTL is the released one with ``eco/rev2/rtl.patch`` and then
``eco/rev3/rtl.patch``, and its bench is built the same way from
``eco/rev3/tb.patch``. It is laid out anew in the released ECO's outline,
pins, pin order, macro places and M8 and M9 grid, on the updated kit, and
signed off by ``signoff/cce_slice_rev3.toml``.

Power budget
~~~~~~~~~~~~

The released ECO draws 207.6 mW at SS in the workload, of which 138 mW is
the stated macro power (``runs/power_baseline.rst``). The memory view
charges 1.345 pJ on each rising and each falling edge of a macro's clock
pin, 2.87 mW for a pin that sees every cycle, and 16 of the 18 pins see
every edge of ``core_clk``. That is 47.7 mW, most of the 69.6 mW that the
design can change. The workload enables a tile buffer bank in 11.3 to 12.1%
of cycles, a bar or short-bar index macro in 10.7%, a glyph index macro only
in its clear (0.24%), and a staging macro in 25.4% of cycles against the
31.5% in which the packer's gate lets an edge through.

=================================== ========== =============================
change                              saving mW  from
=================================== ========== =============================
a gate on each of the 18 memories   42.3       (edge share - enabled share)
                                               x 2.87 mW, for each macro
result table of the bar index       2.7        2,816 bits, loaded in 3.1%
subcodec palette                    1.4        1,536 bits, loaded in 1.35%
set rows of the bar index           0.5        512 bits, loaded in 5.2%
21 new gates' own power             -0.03      kit tables, 0.8 to 1.8 uW each
=================================== ========== =============================

The sum puts revision 3 at about 160.7 mW against the goal of 180 mW. The
goal leaves 19 mW for what this leaves out, such as the spare flops, the
enable logic and an estimate that is off by a third of the memory saving.
Every figure rests on the typical-only SRAM view and is an estimate. Leakage
is 0.53 mW in cells, and moving every SLVT logic cell to LVT would save at
most 0.23 mW, so no cell changes flavour for power.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each SRAM wrapper holds its own gate (``cce_memory_gate``) between
``core_clk`` and the macro's clock pin, enabled in every cycle in which the
macro is enabled and opened by ``scan_en`` as every other gate is. The unit
gates and the divider stay as released. The staging pair's gates take
``core_clk`` with the packer's enable folded in, so that no gate stands
behind another.

The macro clock pin is 25 fF. From the kit's tables at an input slew of 30
ps and 27 fF of load (LVT):

=========== ======================= ======================= =======================
gate        SS delay, slew (ps)     TT delay, slew (ps)     FF delay, slew (ps)
=========== ======================= ======================= =======================
``ICGx1``   152.6, 313.6            100.2, 202.1            70.7, 143.6
``ICGx4``   59.1, 83.4              41.5, 54.4              30.9, 39.3
``ICGx8DC`` 36.0, 43.4              25.5, 28.5              19.1, 20.6
=========== ======================= ======================= =======================

``ICGx4`` leaves 54 ps of slew at TT before any wire, against the 60 ps
clock slew limit, so the memory gate is an ``ICGx8DC``. Its clock pin is
6.2 fF, and its delay is about that of the ``BUFx8`` that gives each macro
its own leaf in the released tree, which it replaces. The gate stands on
the free sites nearest its macro's clock pin, just outside the halo, and
stays on the clock net while the tree is built, so that the tree builder
takes it as a tap, as it takes the unit gates, and brings its clock pin one
gate delay ahead of the registers. The branch balance then counts the macro
pins among the leaves, and a gate whose macro pin still lies more than 10
ps from the registers' median is moved to the tree net that puts it
nearest. Taking every gate off the tree and hanging it on the built tree,
as the released memory buffers are, left 7 macro pins outside the
registers' spread, up to 32 ps from the median, and 63.7 ps of skew, since the macro channels hold only the last
levels of the tree (``runs/rev3_layout.rst``).

The gate latches its enable while its clock is low, so the enable must
settle before the edge at the gate's clock pin, one gate delay (25 to 36 ps)
ahead of the macro's pin, with the gate's setup on top. Each wrapper
asserts that its macro is never enabled in a cycle whose edge the gate holds
back. Where an enable misses the gate's setup after placement, the gate
takes a registered superset of the requests that does not depend on the
grant (for a tile buffer bank, the writer, the emission or any reader in a
pass on that buffer), and the macro's enable, write and address keep their
timing. An enable registered from the last grant would open the wrong bank,
since a reader steps to the next bank on each grant (DR-44).

Register gating
~~~~~~~~~~~~~~~

Three register groups get a gate of their own on ``core_clk``, since each
holds its value in over 94% of the workload's cycles and the saving is a
thousand times the gate's own power: the bar index's result table (gated by
``result_valid``), its set rows (by the capture cycle) and the subcodec
coder's palette (by a palette write with the unit's enable folded in, since
a gate behind the unit's gate would put the palette a gate delay late,
DR-43). The coders' ``gb_data_q``, ``work_q`` and ``hold_q`` (up to 0.9 mW),
the bar index's ``touched`` (up to 0.25 mW) and the glyph index's ``row_q``
(up to 0.13 mW) were left out, since their load shares were not measured
and 1.3 mW together is only an upper bound. Synthesis's own clock gating is not used, so every gate is one
of the RTL's and counted in the scan and clock checks.

Spare cells
~~~~~~~~~~~

Revision 3 places the spare base's 64 clusters of 16 cells on its grid,
channels first, after global placement and before the clock tree, each
cluster whole and clear of the macros and their halos. The spare flops are
scan flops on ungated ``core_clk`` with ``D`` on their cluster's TIELO, so
the tree builds their branches as it builds every register's, and the
stitch by location takes them into the eight chains. Each kind then lies
within 25 um of every placed cell (``make rev3-spare-check``), and the spare
base's far clusters (DR-38) do not arise.

Compact outline
---------------

The compact design (``cce_slice-compact``) is revision 3 in the slot of the
chip's next floorplan, about 15% smaller than the released 57,376 um2. Its
RTL and bench are revision 3's byte for byte, with ``ID`` at 0x4343_4503,
so only the floorplan, the grid, the clock and closure change. It is built
by ``make compact`` with the settings in ``flow/cce_slice_compact/`` and
signed off by ``signoff/cce_slice_compact.toml``, which adds a goal of at
most 49,000 um2 of die to revision 3's limits.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The zone table of revision 3's routed layout (run ``a4``, ``python3
scripts/zone_table.py``) gives each zone's standard cells against its rows,
which the floorplan cut around the 1.0 um halos. The 18 macros cover
23,876.2 um2 in any outline and the standard cells 11,468.9 um2.

======================== ========= ========== ========== =======
zone                     width     cells      rows       share
                         (um)      (um2)      (um2)
======================== ========= ========== ========== =======
input channel            12.096    14.1       1,883.0    0.8%
tile buffer A channel    14.384    369.8      2,094.3    17.7%
tile buffer B channel    14.384    1,134.2    2,094.3    54.2%
centre                   55.856    5,591.4    9,148.7    61.1%
bar index channel        14.384    1,082.4    2,094.3    51.7%
glyph index channel      9.200     197.2      1,212.5    16.3%
output zone              14.816    98.9       2,251.7    4.4%
staging column, free     16.720    91.2       1,367.8    6.7%
south strip, 10.8 um     287.982   1,244.9    2,950.2    42.2%
north strip, 11.0 um     287.982   1,643.4    3,027.9    54.3%
======================== ========= ========== ========== =======

The strips hold a quarter of the standard cell area (2,888.3 um2). By their
registers, the south strip holds bar engine logic under the stacks of tile
buffer B, the centre and the bar index (987 registers), the register file
under tile buffer A (159) and the clock and reset unit (8), and the north
strip the bar index's tables (1,463) and the subcodec coder's palette
(1,178). The pixel input's 71 pins stand on the west edge at a mean pitch
of 2.78 um, the stream's 75 pins on the east edge below the staging stack
(44.84 to 51.95 um), and the register port, clock, reset and test pins, 128
in all, on the south edge from 7.79 to 146.03 um.

Core and die
~~~~~~~~~~~~

The core keeps the released 1.5 : 1 on the row and site grid, and the die
the released 2.16 um margin around it (DR-48).

============== ====================================================
figure         value
============== ====================================================
core           4,920 sites by 656 rows, 265.68 x 177.12 um (47,057.2 um2)
die            270.00 x 181.44 um (48,988.8 um2), goal 49,000 um2
macros         23,876.2 um2, 50.7% of the core
starting       72.7% with each flop at its scan size (cells 10,327.1 um2)
utilization
============== ====================================================

A smaller core on the same shape was considered and left out. The stacks
with their halos need 172.16 um of height, so the next smaller core (640
rows, 4,800 sites) has no strips at all and 6.5 um less width, which would
put the free rows at about 67% on average against the 58% below.

The nine macro columns take 150.48 um of the width, which leaves 115.20 um
for the channels, against 137.50 um released. The stacks of two 84 um
macros and the 2.16 um between them are 170.16 um tall and stand at 6.48 um,
centred on the 2.16 um macro grid, so the strips are 4.32 um south and 2.64
um north, of which 1.0 um on each side is halo (12 rows and 6 rows).

Zones
~~~~~

The zones keep the released order and orientations. The width comes from
the zones that revision 3's placement left nearly empty, and the busy zones
keep theirs. The settings give each zone's width in um, and the stacks
stand on the 0.432 um macro grid at the zone edges as released.

======================== ========== ========== =========================================
zone, west to east       released   compact    why
                         (um)       (um)
======================== ========== ========== =========================================
input channel            12.096     5.184      14 um2 of cells; pixel pin escapes
tile buffer A channel    14.384     11.792     takes the register file from the strip
tile buffer B channel    14.384     14.384     busy, kept
centre                   55.856     55.856     busy, kept
bar index channel        14.384     14.384     busy, kept
glyph index channel      9.200      5.744      197 um2 of cells
output zone              14.816     5.312      room for the staging gates beside their pins
east edge                0.398      0.560      macro grid
======================== ========== ========== =========================================

Two stacks back to back stand 0.992 um apart, as released. The output zone
must leave each staging macro's clock gate (``ICGx8DC``, 2.592 um wide) a
row beside its clock pin. At 4.016 um its rows were 2.0 um wide, so the
gate of staging bank 0 stood 23.2 um away and its macro pin came 20.6 ps
after the registers' median (run ``c2``, ``runs/compact_floorplan.rst``).

The clock and reset unit, the register file and the test logic leave the
southwest strip with the strips' shrinking. They are placed by the placer
with the rest: the register file's registers in tile buffer A's channel
and the 12 rows of the south strip beside the register port, and the clock
and reset unit in the south strip near ``core_clk``. Cross-routing between
the two rows of stacks uses M5 to M7 over the macros, and signals stay on
M1 to M7 (DR-49).

Row budget
~~~~~~~~~~

The rows net of the halos cover 19,916.2 um2, so revision 3's 11,468.9 um2
of standard cells fill 57.6% of them on average, against 40.7% released
(DR-46). The strips' 2,888 um2 must move into the channels and the centre,
which raises the busy zones from 52 to 61% to about 65%. The placement
density target of 70% therefore stays: it is 12 points above the average
and leaves the placer room to fill tile buffer A's channel and the strips
to the busy zones' level. The zone table of the compact placement is
recorded with its run in ``runs/compact_floorplan.rst``.

Pins
~~~~

Every signal pin keeps its released edge, its order along the edge, its
layer and its shape, and its position scales with the edge's length on the
pin layer's tracks. A pin keeps at least its released gap to its neighbour,
up to four tracks, so that no two land on one track. The stream's pins stay
below the staging stack's keep-out, as released, so they shift down by
whole tracks once scaled.

========== ====== ================================= ==============
edge       pins   span (um)                         mean pitch
========== ====== ================================= ==============
west       71     0.732 to 180.684                  2.57 um
east       75     39.324 to 46.428                  0.10 um
south      128    7.212 to 134.892                  1.01 um
========== ====== ================================= ==============

The register port ends within 55.4 um of the southwest corner (60 um
allowed), ``core_clk`` and the resets within the first 8 um, and the scan
ports end 0.1 um short of the south edge's middle. The floorplan check
compares the order on every edge with the released ECO's layout.

Grid and drop
~~~~~~~~~~~~~

The M5 to M9 straps keep their widths and pitches over the new core, and
the feed points keep the released 30 um pitch on every third M9 strap of
each rail, 60 VDD and 60 VSS points that the floorplan writes and
``signoff/cce_slice_compact.toml`` gives to sign-off exactly. The same
power in 15% less area raises the current density by about 17%, so the drop
is expected near 1.7% against revision 3's 1.47% and the 3% limit. It rests
on the stated macro power and the typical-only memory views, so it is an
estimate.

Clock and spares
~~~~~~~~~~~~~~~~

The farthest register from the southwest corner is about 40 um nearer, so
insertion and skew should fall from revision 3's 348.0 and 32.3 ps at SS,
with the memory gates beside their macro pins as taps of the tree, as in
revision 3 (DR-47 for the gate's slew). The tree builder may put a delay
buffer below a gate to balance its branch, so the routing report and the
picture find each gate through such a buffer.

The spare grid keeps revision 3's rules: one column down each macro channel
at a pitch of at most 50 um (4 clusters in each of the 4 channels) and a
grid over the open zones and strips. At the released 30 um the grid gives
62 clusters in this core, so its pitch is 29 um, which gives the spare
base's 64: 6 in the input channel, 12 in the centre, 6 in the output zone,
4 beside the staging stack and 10 in each strip.

Scan outputs
~~~~~~~~~~~~

The RTL ties ``scan_out`` to 0, and the stitch after placement connects each
scan output to the last element of its chain, which may be a register
without reset. In function mode the pin would then show an unknown value
after reset, which the netlist four-state check rejects
(``runs/four_state_netlist.rst``). The compact placement puts an ``AND2x2``
with the buffered ``scan_mode`` before each scan output's port buffer, so the
pins read 0 outside test mode, as in the RTL, and pass the chain in test
mode. Equivalence leaves ``scan_out`` out on both sides, and the scan shift
and the floorplan check's chain trace judge the gated chains. The released
designs keep their layouts, and their scan outputs show the chain's last
register in function mode.

Wide index memories
-------------------

The derivative ``cce_slice-mem256`` takes the bar and short-bar indexes
from the kit's second memory family. One ``fakeram7_256x256`` replaces each
pair of ``fakeram_256x128`` that holds a bar or short-bar set across one
row of both macros, so the slice carries 16 macros instead of 18, two fewer
for the chip's memory test and repair lists and two fewer macro clock pins
to balance. It drops into the compact design's slot with the same outline,
pins and feed points, and its function is revision 3's, ``ID`` 0x4343_4503
included, cycle for cycle at every port and every index access. It is built
by ``make mem256`` from revision 3's patched RTL with the patch set in
``eco/mem256/`` applied after it (``make mem256-sources``), and signed off
by ``signoff/cce_slice_mem256.toml``.

The macro
~~~~~~~~~

``fakeram7_256x256`` is 33.25 x 84 um, about two ``fakeram_256x128`` side
by side (2 x 16.72 x 84 um). It has the same timing view (0.218 ns clock to
output, 0.050 ns setup), the same 25 fF clock pin and the same 1.345 pJ on
each clock edge. Its 523 signal pins all stand on the west edge in M4 at a
0.144 um pitch, every third M4 track, against 267 pins at 0.288 um on a
256x128. Read data takes the lower 37 um of the edge, write data the next
39 um, and address, enables and clock the top 8 um. It has no write mask.
The RTL instantiates it only through ``cce_sram_256x256``, which puts its
own ``ICGx8DC`` memory gate in front of the clock pin, as revision 3's
wrappers do.

Index mapping
~~~~~~~~~~~~~

============ ================================= ============== =================================
index        revision 3                        derivative     word
============ ================================= ============== =================================
bar          2 x 256x128 at one address, a     1 x 256x256    the whole set, four ways of 64
             set is one row of both                           bits, bank 0 in bits 127:0
short bar    the same                          1 x 256x256    the same
glyph        4 x 256x128, bank = set[9:8]      unchanged
tile buffer  8 x 256x128                       unchanged
staging      2 x 256x64                        unchanged
============ ================================= ============== =================================

The glyph index keeps its four macros, because each bank holds whole sets
of its own and a lookup and an insert may use two banks in one cycle. On one
macro an insert could be written over by the next tile's insert from an
older read (DR-50), and a lookup and an insert in one cycle would have to
wait for each other (DR-51). The tile buffers keep their eight, because
their four banks are read at one address but written one bank at a time,
and the 256x256 macro has no write mask.

The whole-set write
~~~~~~~~~~~~~~~~~~~

The bar index runs one set operation at a time: it reads the set in the
cycle that takes the request, captures it in the next, compares in the
third and writes in the fourth, and the next operation is taken no earlier
than the cycle after that write. Revision 3 already rewrites both macros of
a pair in every write, the ways that the operation does not change with the
row that it read, so that the decision reaches only the write data. In the
derivative that row is one word, and every write carries the whole set.

A write must not lose another write to its set, so the ways that it does
not replace must come from the newest copy of the set. In this pipeline
the newest copy is the operation's own read: no other operation is in
flight between the read and the write, the macro writes in one cycle, and
the next operation's read comes at least a cycle after the write. A
forwarding path from a write in flight would therefore never be selected,
and the derivative has none. Revision 3 drives both macros of a pair with
the same enable, write and address in every cycle, so no cycle reads one
half of a set while it writes the other, and every access keeps its cycle.

``cce_bar_index`` asserts the rule in every bench run: the two halves of
each request are equal, each write goes to the set that was read three
cycles before with no write to the macro in between, and every way that it
does not replace keeps what that read returned (its valid bit at most
cleared by a sweep or a scrub). The bar lookup assertion, a decision in the
fourth cycle of a lookup that finds the index free, is revision 3's and
runs in every bench run of the derivative too.

Floorplan
~~~~~~~~~

The outline, core, pins, pin order, M8 and M9 grid and feed points are the
compact design's, read from its final layout, and ``[frozen]`` in
``signoff/cce_slice_mem256.toml`` holds the ports, pins, pin order and
outline to it. Every zone keeps its compact width, so the glyph, tile
buffer and staging stacks stand where they stood. Inside the 48.8 um bar
zone the two stacks of 16.72 um and the 14.384 um channel between them give
way to one stack of two 256x256 macros (33.25 x 168 um), short bar below,
at the zone's east edge.

The pair's pins face west, into a channel that opens onto the centre, where
the bar engines that issue the lookups sit (3,023 of their registers in
run ``m2``). With
the pins facing east the channel lay between the pair and the back of the
glyph stack, which filled it to 69.4% at placement against 66.2% and left
the worst path at -3.6 ps on the global routes (run ``m3``,
``runs/mem256_floorplan.rst``).

======================== ======================= ======================= ===================================
item                     compact                 derivative              why
======================== ======================= ======================= ===================================
bar zone                 48.800 um               48.800 um               kept, so no other stack moves
bar columns              2 x 16.72 um            1 x 33.25 um            one macro for each pair
bar channel              14.384 um between the   15.136 um west of the   pins on one side, open to the centre
                         stacks                  pair
halos facing rows        3 x 1.0 um              1 x 1.0 um, pin side    no crowding at the pin edge
gap to glyph bank 0      0.992 um                0.878 um                macro grid
rows net of halos        19,916.2 um2            20,325.5 um2            409.3 um2 freed, left in the channel
======================== ======================= ======================= ===================================

The channel now meets 1,046 signal pins on one edge over 168 um (523 on
each macro) instead of about 534 on each side, about 7 pins per um as
before. The freed rows stay in that channel, because the zone table shows
it and the centre as the fullest zones (66.2% and 64.0% of their rows at
placement). The open router's congestion in a 14.384 um band in front of
the pins is 46 to 49% on average, with under 1% of gcells over 90%,
against 52 to 55% for the compact bar channel, so the pin-side halo stays
at 1.0 um. The read data is captured in the set rows straight from the
macro pins and keeps over 600 ps of slack at SS in run ``m2``. The worst path to the
write data runs from the operation phase through the whole-set merge into
the bar macro's ``wd_in``, with +94.6 ps on the flow's extraction in run
``m2``.

With one macro channel fewer, the compact design's 29 um spare grid gives
66 clusters, and the released 30 um gives the spare base's 64: 12 in the
three macro channels, 6 in the input channel, 18 in the open zone, 6 in the
output zone, 4 beside the staging stack and 9 in each strip.

The derivative's constraints are the released ones with the 256x256 macro
added to the memories that are derated by 10% for their typical-only view
(``make mem256-constraints``). The flow reads them in every stage, scan
shift included.

Clock and closure
~~~~~~~~~~~~~~~~~

The 16 memory gates (``ICGx8DC``) stand beside their clock pins, which on
the 256x256 macro lie at the top of the pin edge, as on the 256x128, and
they are taps of the tree as in revision 3. On this placement the tree
builder joins the cells in twos to fours, so the tree has 8 to 12 levels of
about 30 ps each at SS. A gate that hangs one stage too low then places its
macro pin about 13 ps after the registers' median, outside their spread.
The derivative's clock stage therefore gives a gate that is still more than
10 ps late on the global routes a buffer of its own on the net above
(one ``BUFx12f`` for tile buffer A's south banks), so that every macro pin
lies inside the registers' spread at SS, TT and FF.

The route stage's last hold repair can leave a buffer over the slew limit
on a long net, since no design repair follows it. A routed ECO stage of the
derivative's own extracts the route, repairs slew and capacitance with
every other cell locked, repairs hold again only below its margin and
routes the changed nets, and the final views come from it.

Cycle model
~~~~~~~~~~~

The cycle model (``make model``) checks the whole-set write on two sets of
two ways, each way standing for one half of a word, and on one index in place
of the bar and short-bar macros, which the RTL reads and writes in one
operation. It reads and captures a set in one step, so an operation takes
three cycles instead of four, which does not matter while no other write can
come between an operation's read and its write. The macro is a plain array:
its single port, read data valid for one cycle, memory gate and row clock
gate are left out, as are the clear, which writes whole sets from no read, a
core reset in the middle of an operation, and the glyph index. Because
revision 3 drives both macros of a pair alike, the model never reads one half
of a set while it writes the other. Its two planted faults, a read in the
write cycle of the operation before and a copy reused across operations on
one set, each end in a lost write, and ``model/models.rst`` gives every trace
as a testbench case.
