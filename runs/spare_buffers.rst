Spare-flop clock buffers, a trial
=================================

The spare base leaves the flop pair and the TIELO of 35 far clusters beside
their ungated leaves, so a cell of the southeast corner lies up to 80.7 um
from a spare flop (DR-38). This trial keeps every cluster whole and clocks
the far clusters' flops from spare-flop clock buffers: a buffer of the
tree's kinds beside the leaf buffer of a chosen ungated leaf, its input on
that leaf's parent net, driving a wire to up to three clusters as a new
leaf of the same depth. ``eco/spare_buffers.tcl`` builds it and ``make
spare-buffers`` runs it with its checks in ``build/cce_slice_spare_buffers``.
It is not the spare base: the layouts below break sign-off's clock slew
limit and move released leaves by more than 2 ps, so ``make spare`` keeps
``eco/spare.tcl`` and DR-38 stays in ``signoff/pending``.

Rules the layout was held to
----------------------------

- Every released leaf below a tapped parent moves by 2 ps at most at SS,
  TT and FF (``make spare-check-leaves``, leaf tables of
  ``scripts/clock_report.tcl`` for the released ECO and the trial, compared
  by ``scripts/compare_clock_leaves.py``).
- The spare flops arrive inside the released spread of ``core_clk``: 284.5
  to 317.3 ps at SS, 221.9 to 245.7 ps at TT, 186.6 to 211.0 ps at FF.
- Sign-off's clock slew limit, 60 ps at TT, holds at every clock pin.
- A parent net takes one buffer at most and keeps its layers
  (``make spare-check-parents``, ``scripts/compare_net_routes.py``).
- Every kind meets the 25 um reach (``make spare-check``).

Attempts
--------

Each attempt is a version of the script. Only the last two are the
committed one, with and without ``SPARE_BUFFERS_STRICT=1``; the first three
were its working copies and are described, not kept.

======= ================================================= ==========================================
attempt rule                                              result
======= ================================================= ==========================================
A       groups formed nearest first, parents taken        16 buffers; the wire from the leaf at
        greedily, an Elmore estimate, a rule of double    (47, 9) along the south strip put 2
        width on M6 and M7, upsizing while late           clusters at 323.5 ps SS and 218.8 ps FF;
                                                          hold -8.6 ps at ``spare_c50_flop1/SI``
B       an exact cover of the far clusters by groups on   16 buffers, 15 inside the spread; 3
        distinct parents, a delay line fitted to A's 16   clusters along the south strip at 214.3
        buffers, no width rule, each kind tried in turn   ps FF, 11 ps later than estimated
C       as B, groups with the most room tried first       18 buffers; 1 cluster 144 um along the
                                                          south strip at 321.4 ps SS, 216.5 ps FF
D       as B, 0.12 ps a um for a run along the south      16 buffers, all spare flops inside the
        strip, the cover that keeps the most room (4 ps)  spread, every kind within 25 um; released
                                                          leaves moved by up to 15.7 ps, spare
                                                          clock slew up to 87.3 ps at TT
E       parents with 4 leaves or more and no near         no cover: 3 of 20 parents allowed; with
        cluster's flops, inputs of 1.3 fF at most         only the 4 leaves rule (14 parents) and
        (``BUFx4``, ``BUFx6f``, ``BUFx8``), wires of      no wire limit, still none
        120 um at most
======= ================================================= ==========================================

The router does not keep a rule of double width on M6 and M7: it wrote the
1,989 um of A's spare clock wire as taper at the least width, so the
global-route estimate, made for double width, read up to 16 ps early.

Attempt D
---------

``make spare-buffers`` on the committed script (figures of the flow's own
extraction, ``route/clock_buffers.tsv``):

================= ======== ======================== ============= =============
buffer            kind     clusters                 SS ps         FF ps
================= ======== ======================== ============= =============
spare_clkbuf_0    BUFx12f  40, 53                   296.6, 296.8  202.3, 202.6
spare_clkbuf_1    BUFx12f  52                       299.6         204.5
spare_clkbuf_2    BUFx12f  35, 41, 34               305.0, 306.1  205.1, 206.2
spare_clkbuf_4    BUFx12f  12                       306.8         209.1
spare_clkbuf_7    BUFx8    44, 16, 17               296.4, 299.1  189.8, 192.4
spare_clkbuf_11   BUFx12f  22, 48                   303.1, 304.4  209.2, 210.6
================= ======== ======================== ============= =============

Six of the 16 rows are shown. The spare check passed with every kind
within 25 um::

    PASS clock buffers: 16 spare-flop clock buffers on 16 ungated core_clk parent nets, clocking 70 spare flops, 0 faults
    PASS reach flop0: 22.7 um at most, within 25.0 um, from u_residual_coder.hold_q\[49\]$_DFFE_PP_ at (81.8, 56.0), 64 free
    PASS reach flop1: 22.8 um at most, within 25.0 um, from _079767_ at (196.6, 55.8), 64 free
    PASS reach tielo: 22.6 um at most, within 25.0 um, from u_residual_coder.work_q\[25\]$_DFFE_PP_ at (82.2, 55.5), 64 free

The tapped parents kept M6 and M7 and grew by 0 to 3.6 um (``PASS parent
routes``). The clock leaves did not hold:

======= ================= ================ =========== =================
corner  leaves below      median move, ps  over 2 ps   largest move, ps
        tapped parents
======= ================= ================ =========== =================
SS      131               2.53             100         15.72
TT      131               1.94             60          11.78
FF      131               1.60             36          9.41
======= ================= ================ =========== =================

::

    FAIL released leaves at SS: 131 leaves below 16 tapped parents, largest move 15.72 ps at clknet_leaf_19_core_clk, within 2.0 ps
    FAIL spare leaf slew at TT: 85.1 ps at most, within 60.0 ps

Sign-off (``signoff run signoff/cce_slice_spare.toml --only
clocks,electrical,slack,frozen`` on the same layout) passed ``frozen``
(1,170 cells added, none moved), ``electrical`` and ``slack`` (setup +28.6
ps at SS, hold +8.7 ps at FF at ``spare_c48_flop0/SI``, a new chain link)
and failed ``clocks``::

    fail slew/func/TT: 87.252 ps (at most 60), spare_c12_flop1/CLK; 16 of 14012 pins over

The picture ``runs/spare_buffers.png`` is drawn by ``make spare-picture
SPARE_SCRIPT=eco/spare_buffers.tcl SPARE_BUILD=build/cce_slice_spare_buffers``
and shrunk to 1,000 pixels: clusters in magenta, buffers and their wires in
yellow, chain-link hold buffers in cyan.

Cause
-----

- The input of the buffer loads the parent. ``BUFx12f`` takes 2.53 fF,
  ``BUFx8`` 0.92 fF and ``BUFx4`` 0.57 fF. With ``BUFx12f`` the leaves of
  the parents with 5 to 14 leaves moved by a median of 1.7 to 5.0 ps at SS,
  and the single leaf of ``clknet_5_1`` and of ``clknet_6_0`` by 7.5 and
  15.7 ps.
- Leaves that take a near cluster's flops are rerouted and load more:
  ``clknet_leaf_114`` went from 53.3 to 79.5 um of wire and moved 12.9 ps.
- The far clusters lie 90 to 166 um from a leaf buffer with room, since 35
  clusters share 20 parent nets three at most to a parent. At the least
  width on M6 and M7 such a wire leaves 63 to 87 ps of slew at TT, worst in
  the south, where it runs between the M6 straps.

Attempt E shows that the parents which move their leaves least cannot
cover the far clusters: the southeast corner and the south strip need the
single-leaf parents or the long wires. No attempt met the clock slew limit
and the 2 ps rule together, so the spare base is unchanged.

Checks seen failing
-------------------

- ``scripts/check_spares.py`` on a copy of D's DEF with ``spare_clkbuf_0/A``
  moved onto the output of the stream packer's clock gate::

      spare_clkbuf_0/A on _016060_: u_stream_packer.u_clock_gate.u_cell (ICGx1_ASAP7_75t_L) stands between it and core_clk
      FAIL clock buffers: 16 spare-flop clock buffers on 16 ungated core_clk parent nets, clocking 70 spare flops, 1 faults

- ``scripts/compare_net_routes.py`` on a copy of D's DEF with one M7 segment
  of ``clknet_6_5__f_core_clk`` 20 um longer::

      FAIL clknet_6_5__f_core_clk           75.1       96.1    20.9  ...
      FAIL parent routes: 16 tapped parents, 1 grew by more than 10.0 um or by more than 2.0 um below M6

- ``scripts/compare_clock_leaves.py`` failed on D itself, as above.

Run times
---------

On 8 threads the trial's layout took 2.5 minutes, the leaf tables 1 to 2
minutes a corner and layout, and the four sign-off groups 8 minutes.
