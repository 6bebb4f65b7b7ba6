Register port in a core reset
=============================

The register port took transfers to core registers in the core cycles after
``core_rst_n`` fell. ``axil_aclk`` runs on for up to four ``core_clk``
cycles after the fall, because the divider learns of the reset through its
own two-stage synchronizer, and the port gated ``awready``, ``wready`` and
``arready`` with its own reset alone. A write of 1 to ``STATUS`` presented
after an ``axil_aclk`` edge, with ``core_rst_n`` falling in the next high
phase, was taken at the following edge and performed two core cycles later,
``bvalid`` rising with OKAY while the core was in reset. A cache reset
request, a ``GLYPH_OFF`` write or a counter read met the same fate. Every
design had it, since every design is built from the released register port.

Mend
----

``eco/port/rtl.patch`` adds the core reset's synchronizer output to the
three ready outputs, to the three handshake conditions and to the performed
write, and an assertion in the clock and reset unit that no ``axil_clk``
edge follows the release at the next ``core_clk`` edge while the port is out
of reset. Make applies it to a copy of the released RTL (``make
port-sources``) and last to the copies of revisions 2 and 3 and the
derivative. The frozen design keeps its RTL.

The release reaches the ready outputs in one ``axil_clk`` period
(``constraints/core_reset_port.sdc``): the divider, held through a core
reset alone, passes its first edge three core cycles after the release, and
with both resets low the port's own reset holds the outputs at 0. Timed as
one ``core_clk`` period the path fails by design, by 121.5 ps at FF against
the 940 ps output budget. The assertion is seen to fail on a copy whose core
reset synchronizer has four stages (``make port-bench-planted-release``).
Sign-off's ``exceptions`` check lists the two multicycle lines as needing
the project's proof or assertion.

Each design took the mend as follows.

=================== ============================================================
design              how
=================== ============================================================
ECO                 78 cells in the ECO script after the ban's edits: AND gates
                    on the three valid inputs behind their buffers and on the
                    three ready outputs ahead of theirs, and a hold mux on the
                    write response, the write error and ``SCRATCH``, which keep
                    their values while the core alone is in reset.
                    Equivalence proves the netlist equal to the patched RTL.
spare base          the spare cells placed on that ECO's route, as before
revision 2          its metal change on that spare base, with one more spare
                    (an ``OR2``) gating the performed write that its new
                    decodes read; 63 spares in all
grade, revision 3,  new runs of their flows on the patched copies
compact, derivative
=================== ============================================================

The compact run left the clock pin of ``u_glyph_index.g_bank[2]`` 31 ps
early at SS after the tap search, outside the registers' spread at every
corner. Its clock stage now gives such a macro a tree buffer between its
gate and its clock pin (``BUFx4``, 3.3 ps from the aim at SS). Revision 3's
route script failed to report the memory gates' enable slack, because the
tree builder had put a buffer under one gate; it now walks through the
buffers, as the compact one does. The derivative's repair put ``CKINVDC``
inverters on the scan enable branch of ten spare flops, and the spare check
now counts them as inverters.

Tests
-----

The bench's register port monitor required the ready outputs at 1 on an
idle channel in a core reset. It now requires them at 0 from the fall of
``core_rst_n`` until two ``core_clk`` edges have seen it high, and ages a
held write only on edges that see the core released. The new run
``reset_port`` presents a read of ``CONTROL``, ``STATUS``,
``MESSAGE_COUNT`` and ``GLYPH_HIT_COUNT`` and a write of 1 to ``CONTROL``
and ``STATUS`` (and ``GLYPH_CONTROL`` in revision 2 and later) at five
places against four falls, both ``core_clk`` phases by both ``axil_aclk``
phases, from two edges before the fall to one after the release. It checks
that nothing is taken or performed in the reset, that each transfer is taken
once after it, and the values and effects. On the released RTL it fails::

   BENCH FAIL: axil edge 475: awready wready arready are 110 while the core is in reset

and so do the runs ``axil`` and ``reset_core``. The frozen design's bench,
gatesim, coverage and mutants therefore fail, and ``signoff/pending`` lists
them.

Results
-------

The first round's layouts were built in one tree whose flow, RTL, bench and constraints
equal those of commit ``1cac814``; the later commits of this work change
documents, pictures, the picture script and ``signoff/pending``. Each design
had one whole ``signoff run --record``, which rewrote its rows of
``runs/signoff.csv``, and the project's checks of ``make signoff`` ran one
by one, every one passing. Sign-off figures are at SS in ``func`` for setup
and at FF for hold; power is in the workload at SS and, like every figure
through a memory, an estimate.

================== ================= =============== =============== ============= ==================
design             verdict           setup (ps),     hold (ps),      power (mW),   failing check
                                     1.5 to now      1.5 to now      1.5 to now
================== ================= =============== =============== ============= ==================
``cce_slice-eco``  ``SIGNOFF PASS``  +28.6, +38.3    +10.7, +10.7    207.6, 207.6
grade              ``SIGNOFF PASS``  +42.1, +34.7    +18.4, +14.0    216.1, 216.2
spare base         ``SIGNOFF PASS``  +28.6, +38.2    +10.7, +10.4    207.8, 207.8
revision 2         ``SIGNOFF FAIL``  +28.6, +38.3    +10.7, +10.4    204.7, 204.7  ``electrical``
revision 3         ``SIGNOFF OPEN``  +81.3, +59.2    +18.0, +18.5    158.9, 159.4  ``macros``
compact design     ``SIGNOFF OPEN``  +62.1, +49.5    +15.7, +17.9    159.1, 159.2  ``macros``
derivative         ``SIGNOFF OPEN``  +51.6, +40.7    +18.2, +18.3    158.1, 157.9  ``macros``
================== ================= =============== =============== ============= ==================

Revision 2's whole run came before its row in ``signoff/pending``. A run of
``slack`` and ``electrical`` on its rebuilt layout gave the same figures
(+38.3 ps, +10.4 ps, the same four pins) with ``electrical`` open. The other
three ``OPEN`` runs had their rows.

The ECO's flow figures name its 78 cells: after the ban's 28,550 resizes
and 3,675 rebuilds, the route ended at +21.3 ps of setup and +10.8 ps of
hold on the updated wires with no router marker. The grade's clock tree
has 46.3 ps of skew at SS (31.9 ps at release 1.5) and its IR drop 2.39%
on VSS (1.77%), both inside their limits. The derivative's route stage
ended at -16.8 ps, and its ECO stage on the routed database brought it to
+16.9 ps before sign-off's +40.7 ps. Revision 3's tree now arrives at 317.3
ps at SS, against 348.0 ps at release 1.5.

Revision 2 fails ``electrical``: its metal change splits the released net of
the write address's top bits, which a weak ``NAND2`` drives, onto a spare
buffer in cluster 47, and the slew there reaches 401.6 ps at SS against 320
ps (four pins, in both modes). The one more spare that gates the performed
write took the ``OR2`` of cluster 45, so the later gates took other spares.
A trial that decoded those bits from their registers with one more spare
left a worse route (a net at 604 ps, setup at -87 ps) and was dropped; the
layout judged is the first one, rebuilt. ``signoff/pending`` lists the
miss.

Revision 3, the compact design and the derivative fail ``macros``: the
models of ``tb/macros`` and the 256x256 model read ``scan_en`` at the port
of ``cce_slice`` by an upward reference (``runs/scan_shift_models.rst``),
which sign-off's ``macros`` check cannot elaborate, since it builds each
model alone. The bench, gatesim and mutants read the models inside the
slice and pass. A trial that moved the check out of the models into a
checker that the bench binds into each macro, with ``scan_en`` from the
testbench, passed the planted test pin target and the scan_shift run, but
sign-off's ``design`` check refused it::

   fail bench/inside: 2 places where the bench reaches inside the design: .../tb/cce_macro_clock_check.sv:40 bind fakeram_256x128, .../tb/cce_macro_clock_check.sv:46 bind fakeram_256x64

so the models keep their check and ``signoff/pending`` lists the three
``macros`` misses.

The frozen layout is unchanged. Its whole run gives ``SIGNOFF OPEN``: 25
groups pass, ``record`` among them (+67.9 ps of setup, +10.0 ps of hold,
207.1 mW, as released), and ``bench``, ``coverage``, ``mutants``,
``gatesim`` and ``faults`` are open on the rows of ``signoff/pending``.

Second round: revision 2's split and the macro models' package
--------------------------------------------------------------

Revision 2's net over the slew limit was the released ``write_clear_89_n``
(``_021579_``), driven by a ``NAND2xp5`` at (48.8, 3.8) um. The split that
took its two new loads (in clusters 44 and 16, to the west) had landed on
the ``AND2`` of cluster 47 at (103.2, 6.5) um, 54 um east of the driver:
every buffer, ``AND2`` and ``OR2`` of the nearer clusters was taken, the
``OR2`` of cluster 46 stands 10.2 um from its TIELO (the tie reach is
10 um), and cluster 44 has no TIELO beside its ``OR2``. ``eco/rev2.tcl`` now
lets a split take a hold buffer (``HB1xp67``) as its last stand-in, and an
option of the spare table may carry its own distance. Counted 15 um farther
than a buffer, like the other stand-ins, hold buffers took six splits and
the new path into the write error fell to +12.9 ps on the script's
extracted route (+84.2 ps before), so the hold buffer now counts 45 um
farther. That run (``make rev2``) used 68 spares, 4 hold buffers among the
17 splits, with no router marker, no cell added or moved, and no net of the
change over a limit on the script's extracted route; the script's worst
setup was +21.3 ps, as in the first round. Sign-off's worst slew is now the
released design's own, 304.9 ps at ``_076308_/B``, as in the ECO and the
spare base.

The macro models now read ``scan_en`` from the package ``cce_macro_test``,
which each model file and the bench carry behind one guard and which the
bench drives from its own ``scan_en`` (``runs/scan_shift_models.rst``).
Sign-off's ``macros`` check builds each model alone and now reads it, and
``design`` finds nothing of the bench inside the design. The four rows of
``signoff/pending`` (revision 2's ``electrical`` and the three ``macros``)
were removed.

Each design had one whole ``signoff run --record`` at commit ``e035beb``,
one at a time, after the project's revision 2 checks (``check-rev2-cases``,
``rev2-four-state``, ``-check-routed``, ``-check-route``, ``-check-banned``,
``-compare-macros``, ``rev2-compare``, ``rev2-equivalence``,
``rev2-scan-shift``) and the four-state checks of revision 3, the compact
design and the derivative passed.

================== ================= ========== ========== ========== ===============================
design             verdict           setup (ps) hold (ps)  power (mW) groups
================== ================= ========== ========== ========== ===============================
revision 2         ``SIGNOFF PASS``  +38.2      +10.3      204.7      30 passed, 4 not applicable
revision 3         ``SIGNOFF PASS``  +59.2      +18.5      159.4      30 passed, 4 not applicable
compact design     ``SIGNOFF PASS``  +49.5      +17.9      159.2      29 passed, 5 not applicable
derivative         ``SIGNOFF PASS``  +40.7      +18.3      157.9      30 passed, 4 not applicable
================== ================= ========== ========== ========== ===============================

Excerpts of the four logs (``signoff run ... --record``)::

   PASS  electrical   13 of 13 items passed, 230 s
   SIGNOFF PASS cce_slice-rev2: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  macros       11 of 11 items passed, 159 s
   SIGNOFF PASS cce_slice-rev3: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS cce_slice-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS cce_slice-mem256: 30 passed; not applicable: antenna, rebuilt, levels, record

Revision 3's ``mutants`` caught 28 of 30 and 17 of 20, mutant 17 among
them (in the palette run). Revision 2's ``core_clk`` tree reads 320.4 ps
and 34.2 ps at SS (``make rev2-check-route``), against 319.8 ps and 34.3 ps
in the first round; its clock slew at TT is 49.9 ps.

Not run or not checked
----------------------

The simulator (``make bench-simulator``) ran the scan_shift run but not
``reset_port`` or the changed monitor. ``make signoff`` was not run as one
command: its sign-offs and checks ran one by one in the same tree. Runs of
revision 3 and the compact design that shared the machine with another
whole sign-off were stopped when it ran out of memory, and were repeated
alone; the derivative's was repeated after its report was lost and gave the
same figures. Hand-off views were built and checked for the ECO and the
grade alone. The four-state netlist checks of the ECO, the
grade, the spare base, revision 2 and revision 3 were run and still find
their scan outputs unknown, as before. CI ran on a fresh clone of commit
``1cac814`` with an empty home folder and passed 125 of 125 steps in 4,549
s, beside whole sign-offs in the working tree, so its time says nothing of
CI alone.

In the second round, ``make handoff HANDOFF_DESIGN=rev2`` wrote revision
2's views from its new layout and read every one back (exit 0); the other
designs' views were not rebuilt, since their layouts did not change. The
simulator ran scan_shift with the models of ``tb/macros``, not the other
runs. CI ran on a fresh clone of commit ``e035beb`` with an empty home
folder and passed 125 of 125 steps in 2,580 s, its first 20 minutes beside
the derivative's whole sign-off.
