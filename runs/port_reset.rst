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

RESULTS

Not run or not checked
----------------------

NOTRUN
