Scan chain stitching
====================

These runs stitch the 13,121 scan flops of the five-engine slice into eight
chains during placement and compare the placement with and without the
stitching. Both start from the same synthesis and floorplan of the RTL of
commit ``ea13123``, timed at SS as in ``place_first.rst``. You repeat
them with ``make synth floorplan place check-floorplan scan-shift``.

How the chains are built
------------------------

``flow/scan_stitch.tcl`` runs in ``flow/cce_slice/place.tcl`` right after the
first global placement, before the design repair, so that the repair and the
setup repair see the chain wires and buffer them like any other net. It
traces each scan flop's clock pin back through buffers, inverters and clock
gates to a clock of the functional constraints. The engines' and coders'
gated clocks come out as ``core_clk``, and the 162 flops behind the divider's
gate as ``axil_clk``. The synchronizer stages are plain flops and take no part.

The flops are cut into eight strips of equal count from west to east. In each
strip the flops of ``core_clk`` come first and those of ``axil_clk`` after
them, each in a serpentine that climbs the western half of the strip and
comes down the eastern half, so that both ends of a chain lie near the south
edge with the test pins. The band height is the square root of three times
the area per flop, which keeps the sum of band runs and steps least for
evenly spread flops. Where a chain passes from one clock to the other, a
``DLLx1`` lockup latch on the launching flop's clock stands between the two.
The western strip gets the western pin pair.

Each chain's SI pins take the previous element's output, which replaces the
flop's own QN that ``flow/scan_swap.tcl`` gave them. Every ``scan_in`` gets an
``HB1xp67`` buffer at its pin, like the other inputs, and every ``scan_out``
buffer takes the last flop in place of its tie. The first placement without
the input buffers missed hold by 9.3 ps at five first flops, since the ports'
minimum input delay is zero. The stitching writes the chain list to
``build/cce_slice/place/scan_chains.txt``. It gives each element's instance,
kind, clock and edge, and the parity of its output against ``scan_in``, since
each ``SDFH`` inverts.

Chains
------

======= ====== ======= ================ ==============================
chain   flops  lockups parity at out    clocks
======= ====== ======= ================ ==============================
0       1,640  1       0                1,478 ``core_clk``, then 162 ``axil_clk``
1 to 6  1,640  0       0                ``core_clk``
7       1,641  0       1                ``core_clk``
======= ====== ======= ================ ==============================

The chains differ by one flop at most, and a shift takes 1,641 cycles. The
only lockup latch is ``scan_lockup_0_0``. The stitching added 15,064 um of
half-perimeter to the nets it extended, 1.15 um a flop, and took under a
second.

Placement with and without the chains
-------------------------------------

========================== ============ ============
figure                     unstitched   stitched
========================== ============ ============
setup WNS (ps)             31.8         15.1
setup TNS (ps)             0.0          0.0
worst hold slack (ps)      32.7         12.2
instances                  83,779       84,562
cell and macro area (um2)  34,306       34,373
utilization                63.5%        63.6%
HPWL after placement (um)  617,511      637,389
global route overflow      none         none
placement run time         29 s         43 s
========================== ============ ============

The stitched placement lost 16.7 ps of setup slack. Its worst path,
``u_glyph_matcher.glyph_eligible_q``, does not pass through a chain, and
timing-driven placement moves these figures by tens of ps from one run to the
next, so most of the loss is that spread rather than the chains. Hold now
binds on the chain hops, from a flop's QN straight into its neighbour's SI,
with 12.2 ps to spare at the first flop of chain 5. HPWL grew by 19,878 um, or
3.2%, of which the stitching accounts for 15,064 um. The setup repair inserted
1,194 buffers and removed 2,132, against 869 and 1,932 unstitched.

In shift mode the stitched placement has no setup miss, 1,464.7 ps to spare
at the 10 ns period. Hold in shift mode misses by 5.9 ps at the ``RESETN`` pins
of ``u_clock_reset.u_sync_axil``, a removal check from ``axil_aresetn``. That
path passes through no chain and met by 3.3 ps unstitched. It counts from a
minimum input delay of zero on ideal clocks, and the hold repair after the
clock tree has to cover it.

Checks
------

``make check-floorplan`` now traces each ``scan_out`` back through buffers,
inverters, lockup latches and scan flops to its ``scan_in``. It passes with
8 chains over all 13,121 scan flops and one lockup latch. A synchronizer
stage, any other cell or a second visit to a flop on the way fails it. Inverters
count as buffers, since the repair put inverter pairs into 31 of the
13,113 hops between flops, and buffers alone into 69 more.
The shift simulation judges their parity (``scan_shift.rst``). Run on a copy of
the DEF in which the first flop of chain 5 had its SI disconnected, the check
failed with ``scan_out[5] starts at no input``.

``make equivalence`` proved the stitched netlist equal to the RTL, with
``scan_en`` and ``scan_mode`` at 0 and ``scan_out`` left out, in 11 s.

``signoff run signoff/cce_slice.toml --early`` on the stitched DEF passed lock,
placement, constrained, exceptions and sdc, with 57,354 timed endpoints, in
80 s. ``signoff/cce_slice.toml`` allows the lockup latches by name under
``[[allow]]``. Its ``[[inserted]]`` entry already named the scan ports and
held ``scan_en`` and ``scan_mode`` at 0, and the shift constraints already
gave ``scan_in`` and ``scan_out`` 40% of the 10 ns period, so neither
changed.

Open points
-----------

Hold at placement is judged on ideal clocks only. The chain hops have the
least hold slack in the design now, and the clock tree's skew between the
engines' gated branches bears on them first. Chain 0 holds the whole register
port, whose flops lie in the western strip, so its lockup latch sits
where the serpentine of ``core_clk`` ends in that strip.
