First floorplan and placement
=============================

These runs take the RTL snapshot ``2794f0e6229a`` (``synth_first.rst``)
through the floorplan and placement at 1,066.5 MHz, timed at SS with the scan
flops in place, the 11 clock gates, 5% derates (10% on the macros) and 30 ps
of setup uncertainty, on estimated wires with ideal clocks. You repeat them
with ``make synth floorplan place picture check-floorplan``. From a clean
build folder the five stages took 42 s together on 8 threads, 29 s of it in
placement.

Floorplan
---------

The core is sized from the synthesized area, with each flop counted at the
size of its scan twin: 10,169.2 um2 of standard cells and 23,876.2 um2 of
macros need 54,912 um2 at 62%. At an aspect of 1.5 that is 191.33 um of
height, rounded up to 709 rows (191.430 um), and 287.172 um of width. The die
adds 2.16 um on each side (291.492 x 195.750 um). The plan's 295 x 197 um
rested on 82,000 cells, and the snapshot has fewer, so the core came out 2.7%
narrower. The zones keep the plan's widths scaled by 287.172 / 295, and the
macros stand on a 0.432 x 2.16 um grid, which holds whole sites and rows and
puts the macros' M4 pins on the M4 tracks.

=================== ============= ===================================
zone                channel (um)  macros
=================== ============= ===================================
input channel       12.10         none
tile buffer A       14.38         buffer 0, banks 0 and 1 ``MY``, 2 and 3 ``R0``
tile buffer B       14.38         buffer 1, banks 0 and 1 ``MY``, 2 and 3 ``R0``
centre              55.42         none
bar indexes         13.95         bar banks ``MY``, short-bar banks ``R0``
glyph index          9.63         banks 0 and 1 ``MY``, 2 and 3 ``R0``
output              14.38         staging banks ``R0`` at the east edge
=================== ============= ===================================

Stacks that stand back to back across a zone edge are 0.56 um apart, so the
channels get what the zones leave. The stacks span y = 12.96 to 180.96 um,
which leaves strips of 10.8 um below and 12.6 um above. Rows stop 1 um from
every macro (the keep-out), and taps stand every 25 um. The pixel pins are on
the west edge, the stream pins on the east edge below the staging stack,
``core_clk`` and both resets within 8 um of the southwest corner, the
register port and ``axil_aclk`` from 8 to 60 um along the south edge, and the
test pins from there to the middle of the south edge.

The grid has M1 and M2 rails on every row, M5 straps of 0.12 um every 5.4 um,
M6 straps of 0.288 um every 5.4 um, M7 straps of 0.544 um every 10.8 um, and
M8 and M9 straps of 1.6 um every 30 um with VDD and VSS 15 um apart. The M6
to M7 cuts are spread to 0.078 um and the M8 to M9 cuts to 0.114 um. Each
macro's M4 rails take vias from the M5 straps. The feed points for sign-off
are 63 on VDD and 60 on VSS, on every M9 strap and 30 um apart along it, with
the two rails offset by 15 um in both directions. They are written to
``build/cce_slice/floorplan/power_sources.toml`` in the form of
``[power] sources``. The drop at those points has not been computed yet.

After the pins and taps, the 13,537 plain flops outside the synchronizers
become scan flops (``SDFH``, or ``SDFL`` for a falling edge) of the same drive and flavour, under their own
names and on their own nets. Their SE pins join ``scan_en``, and placement
buffers that net with its case value lifted for the step, into a tree of 768
buffers and inverters over 13 levels to 13,547 pins (the scan flops and 10 clock gates).
Until the chains are stitched by location after global placement, each scan
flop's SI takes its own QN. That adds no cell, and each QN already carries
the load that its chain neighbour will put on it, so the timing here is the
stitched design's. In shift mode such a flop takes its own inverted value,
which no test reads before the stitching.

Placement timing
----------------

The first placement, with the constraints as first written and no setup
repair, missed by 378.8 ps with 92 ns of total negative slack. The worst
paths all started at a reset pin. Synthesis builds the test-mode bypass of
each reset synchronizer as an AO222 with a consensus term from the pin
itself, which ``scan_mode = 0`` cannot cut, so ``core_rst_n`` appeared to
reach every core register within one cycle, from 469 ps of input delay::

  core_rst_n (in)                       471.9
  _180578_/Y (AO21x2_ASAP7_75t_SL)      542.7
  ... 14 buffers of the reset tree
  u_stream_packer.tile_decided[1]/D    1052.2   slack -196.8

The same pins also gate the handshake outputs at once, as the specification
requires, so ``axil_aresetn`` to ``s_axil_awready`` had 937.6 ps of input and
940 ps of output delay against a 1,875.2 ps period. Both are asynchronous
paths, not transfers on an edge. The functional constraints now bound a reset
pin to the register data pins at two core periods and a reset pin to its
interface's handshake outputs at the port delays plus one core period, each
with ``set_false_path -hold``. That left 122.3 ps of miss, in the subcodec
coder's byte count and the residual coder's working registers.

========================== ============== ============== =============
unit                       plain SDC      reset bounds   setup repair
========================== ============== ============== =============
ports                      -378.8         67.7           26.4
``u_subcodec_coder``       -290.1         -122.3         91.4
``u_stream_packer``        -285.1         -31.7          62.2
``u_glyph_index``          -272.4         over 100       over 100
``u_bar_index``            -267.9         34.2           51.2
``u_pixel_in``             -248.1         7.2            13.8
``u_tile_buffer``          -222.1         15.3           57.4
``g_engine``               -159.1         7.7            41.3
``u_clock_reset``          -114.1         over 100       over 100
``u_residual_coder``       -82.5          -100.3         40.2
``u_glyph_matcher``        -60.0          -18.4          10.5
========================== ============== ============== =============

The table gives each unit's worst setup slack in ps among the endpoints
within 100 ps of failing, and "over 100" where a unit had none. The worst paths
before repair were these::

  u_subcodec_coder.work_q[33] -> u_subcodec_coder.q_bytes[53]   -122.3
  u_tile_buffer.em_buffer_q -> u_residual_coder.work_q[36]      -100.3
  u_subcodec_coder.inflight_bank_q[1] -> u_subcodec_coder.work_q[6]  -87.3

Placement now repairs setup on the placed wires and legalizes again. The
repair removed 1,968 buffers, added 1,195 and resized 36,628 cells (25,968 of
them to another flavour), and the placement then met setup by 10.5 ps.

========================== =========== =========== ============
figure                     plain SDC   reset bounds setup repair
========================== =========== =========== ============
WNS (ps)                   -378.8      -122.3      10.5
TNS (ps)                   -92,111.7   -1,386.6    0.0
worst hold slack (ps)      29.1        28.0        30.4
instances                  89,281      89,321      88,653
cell and macro area (um2)  34,928      34,925      34,932
utilization                63.7%       63.7%       63.7%
global route overflow      none        none        none
========================== =========== =========== ============

After the repair the standard cells are 25.8% LVT, 68.4% RVT and 5.8% SLVT.
The same flow on the later RTL ``7eba8201ede2`` (71,649 cells) gave a core of
287.982 x 191.970 um and met setup by 24.4 ps at placement, with
``u_glyph_matcher`` and ``u_residual_coder`` nearest to failing.
``signoff run --early`` on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc in both modes, with 59,002 timed endpoints
and 1,534 under the new bounds. The floorplan check passed all nine of its
checks.

Open points
-----------

The reset bounds cover a structure that synthesis makes, not the RTL's
intent. If the test-mode bypass in ``cce_clock_reset`` is built from a kit
multiplexer behind a wrapper, the pin reaches the core registers only
through the synchronizers, and the two-period bound then covers only the
divider's pin synchronizers. Before the repair the subcodec coder's worst path
ran through 15 gates from ``work_q`` to ``q_bytes``, and the residual coder's
began at the tile buffer's ``em_buffer_q``, whose select reaches the coders
through four buffers. Pipelining either in the RTL would leave the repair less
to do. Timing-driven placement moves these figures by tens of ps from one run
to the next, so the units within a few tens of ps of failing are the ones
to watch, the glyph matcher and the pixel input first.

The channels were not resized. The trial global route of the first placement
ended with no overflow, and the estimated congestion map
(``build/cce_slice/picture/congestion.png``) shows no hot spot in the
channels, which are thinly used, since the placer pulled the bank registers
toward the centre. Their widths stay at the plan's until routing shows a
need. pdngen reports 328 places where an M5 strap ends on a macro's edge and
gets no via to its M4 rail, and every macro is still fed by its other straps.
Nothing here is timed with a clock tree, parasitics or the fast corner, and
shift mode is not timed in the flow yet. The macros' figures rest on their
typical view alone and are estimates.
