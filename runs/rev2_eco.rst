Revision 2 as a metal-only change
=================================

Revision 2 (``cce_slice-rev2``) is wired from the spare base's spare cells
by ``eco/rev2.tcl`` on the spare base's routed database (``make rev2``). The
change comes from comparing the synthesized netlists of the two RTL
revisions (``make build/cce_slice_rev2/synth/changed_registers.tsv``)::

   added    u_glyph_control.glyph_off$_SDFFE_PP0P_          18 gates
   added    u_glyph_control.glyph_off_before$_SDFFE_PP0P_    9 gates
   added    u_glyph_matcher.tile_glyph_off$_DFFE_PP_         6 gates
   changed  u_axil_regs.read_error$_SDFFE_PP0P_             14 gates
   changed  u_axil_regs.s_axil_rdata[0]$_DFFE_PP_           32 gates
   changed  u_axil_regs.s_axil_rdata[1]$_DFFE_PP_           31 gates
   changed  u_axil_regs.write_error$_SDFFE_PP0P_            11 gates
   changed  u_glyph_matcher.glyph_eligible_q$_DFFE_PP_     145 gates
   compare_netlists: 3 added, 0 removed, 5 changed

The comparison simulates each register's next state in both netlists on the
same 16,384 random values of every register and input, a quarter of them
with each bus below 16 and a quarter above its top less 16, so that the
decodes of small addresses are reached. Compared with itself the released
netlist gives 0 and fails ``--expect 8``. A comparison is not a proof: the
equivalence checks below are.

Attempts
--------

Each attempt ran on the same spare base and was judged by the new paths'
setup slack at SS on the extracted route (the worst of the func and shift
scenes). The three new registers are ``GLYPH_OFF``, its read copy and the
tile's copy.

======== ======================================================= ========== ========== ========== ==========
attempt  change                                                  GLYPH_OFF  read copy  tile copy  rdata[0]
======== ======================================================= ========== ========== ========== ==========
1        each gate on the nearest free spare of its kind         -219.9     -45.4      -302.8     +305.0
2        balanced decode trees, a buffer on the divider's toggle -109.1     +352.2     -25.7      +352.1
3        a 30 um penalty on stand-in kinds                       -48.8      +198.2     -146.9     +230.7
4        the same, with both flops of a pair equal               -28.8      +472.1     +58.8      +98.8
5        the write path's gates made first                       -164.8     +416.2     +7.2       +54.3
6        those gates placed at the flop, 15 um penalty           -290.9     +414.5     +9.7       +28.5
7        the performed write joined at the third level           +40.1      +32.7      -382.6     +41.0
8        the registers' own gates reserved first                 +188.6     +366.2     -27.9      -41.4
9        the tile's copy beside the pixel input                  +200.6     +385.4     +90.6      -26.5
10       released read decodes found by function                 +168.3     +378.8     +108.8     +61.3
======== ======================================================= ========== ========== ========== ==========

Attempts 5 to 7 show how the greedy choice moves the shortage around: a
gate that takes a near spare pushes a later one into a farther cluster.

In attempt 1 the gates of the write path lay in five clusters up to 56 um
apart, and ``xp5`` gates drove 20 to 30 fF of wire each: an ``AOI22xp5``
with 21 fF left 548 ps of slew. The stand-ins (an ``AOI22`` as a ``NAND2``
with one pair tied low, an ``OAI22`` as a ``NOR2`` with one pair tied high)
had taken the four-input gates that the two multiplexers need. Attempt 8
reserves the spares of the registers' own gates before the decodes take
theirs. The tile's copy reads ``GLYPH_OFF`` from the register port, 296 um
from the matcher, and the first pixel from the pixel input, 75 um from it,
so in attempt 9 it stands beside the pixel input and its output is carried
to the matcher. The read decode took 13 spares, the farthest 85 um from the
register port, until attempt 10 took ``read_addr == 0``, bits 3 to 6 clear,
bits 8 and 9 clear and bits 0 to 2 set from the released read multiplexer,
which left 5 gates.

Result
------

Attempt 10 met every new path, and sign-off then failed ``electrical`` on
it alone (``signoff run signoff/cce_slice_rev2.toml``, 29 groups passed):
37 pins over the 0.32 ns slew limit at SS, the worst an ``OAI22`` input at
0.60 ns, and an ``AOI22xp5`` output at 23.6 fF against 23.04 fF. The change
had loaded weak released nets (the read-held flop's output reached 0.37 ns)
and driven long wires from ``xp5`` gates. The script now mends this on the
global routes: every net of the change, or released net that it loads,
that misses a slew or load limit keeps its own loads, and the change's loads
move to one spare buffer beside its driver. The rounds hold slew to 250 ps,
since the global routes read up to 60 ps less than the extracted route, and
split a net once. Gates of the response and read paths, which have slack,
take the spare nearest their inputs, so that a chain of them stays in one
cluster, and the read copy's output reaches the read path through a buffer
reserved beside it. On the extracted route no net of the change is then
over a limit.

A second whole sign-off of that wiring failed ``electrical`` on two pins
alone: the tied inputs of an ``AOI22`` standing in for a ``NAND2``, at
0.372 ns, since cluster 16 keeps its TIELO beside its flops, away from its
gates. A stand-in is now taken only where the tie cells that it needs lie
within 10 um of it.

The final wiring (``make rev2`` on the final spare base) uses 63 spares: 3
flops, 19 buffers (13 ``BUFx2``, and 4 ``AND2`` and 2 ``OR2`` with one
input tied), 13 ``NOR2`` (6 of them ``OAI22`` with one pair tied high), 10
``NAND2``, 5 ``AND2``, 4 ``XOR2``, 4 inverters (one a ``NAND2`` with one
input tied high), 3 ``AOI22`` and 2 ``OR2``, from 16 clusters, 12 of them
in cluster 45 beside the register port. 13 nets were split for slew or
load, and no hold pad was needed. ``build/cce_slice_rev2/route/spares_used.tsv``
lists each spare and what it became, and ``rev2_figures.txt`` the counts.
The script counts every cell of the spare base before and after and stops
if one is added, moved or resized.

New paths on the extracted route (``rev2.log``)::

   new path extracted spare_c45_flop1/D (GLYPH_OFF)                  setup  173.9 hold  44.7
   new path extracted spare_c45_flop0/D (read copy)                  setup  345.9 hold  57.2
   new path extracted spare_c57_flop1/D (tile's copy)                setup   65.9 hold  77.5
   new path extracted u_axil_regs.write_error$_SDFFE_PP0P_/D         setup  948.9 hold  61.5
   new path extracted u_axil_regs.read_error$_SDFFE_PP0P_/D          setup 1140.3 hold  91.7
   new path extracted u_axil_regs.s_axil_rdata\[0\]$_DFFE_PP_/D      setup  332.9 hold 108.1
   new path extracted u_axil_regs.s_axil_rdata\[1\]$_DFFE_PP_/D      setup  499.6 hold  80.2
   new path extracted u_glyph_matcher.glyph_eligible_q$_DFFE_PP_/D   setup  108.7 hold  44.9

Checks of the result:

- ``make rev2-compare``: every register's next state equals the patched
  RTL's synthesis with ``scan_en`` and ``scan_mode`` at 0, the used spare
  flops taken as the registers they became; without that naming it finds
  5 registers different and fails.
- ``make rev2-equivalence``: EQUIVALENT. The checker found no relation for
  the three new registers while they kept their spare names (INCONCLUSIVE
  after 600 s, and again with both resets named), so it reads a copy of
  the netlist in which they carry the RTL's names
  (``scripts/name_spare_flops.py``); it then passed in 19 s.
- ``make rev2-scan-shift``: every chain of the spare base shifts through.
- ``make rev2-check-route``: clocks and SLVT share within the limits.
- ``make rev2-check-routed``, ``rev2-check-banned``, ``rev2-compare-macros``:
  no router marker, no banned cell, the 18 macros in place.
- Sign-off's ``frozen`` check keeps the spare base's base layers (every
  cell, fill included, in its place) and ``equiv`` proves the netlist equal
  to the patched RTL's synthesis with the spare flops under their own names.

Sign-off
--------

The final wiring passed every group of ``signoff run
signoff/cce_slice_rev2.toml -j 6 --record`` (41 minutes, partly beside
another sign-off run), which wrote its figures into ``runs/signoff.csv``::

   PASS  frozen       5 of 5 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  electrical   13 of 13 items passed, 576 s
   PASS  slack        45 of 45 items passed, 580 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce_slice-rev2: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup is +28.6 ps at SS and hold +10.7 ps at FF, as in the spare base, IR
drop 1.68% and clock slew 49.8 ps at TT. ``frozen`` found no cell added,
moved, removed or resized and 528 nets rerouted. Power on the glyph
workload's first half, with ``GLYPH_OFF`` at 0, is 204.7 mW, and on its
second half, with ``GLYPH_OFF`` at 1, 205.1 mW (``--only power -D
POWER_HALF=glyph_off``). Both rest on the memories' typical-only view and
are estimates.
