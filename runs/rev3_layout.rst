Revision 3 layout
=================

Revision 3 is laid out anew from its patched RTL in the released ECO's
outline, pins, pin order, macro places and M8 and M9 grid, on the updated
kit and at 937.6 ps (``make rev3``, ``flow/rev3.mk``, scripts in
``flow/cce_slice_rev3``). The flow is the grade's, with three additions:
each memory's clock gate stands beside its macro's clock pin, 64 clusters of
spare cells are placed on the spare base's grid after global placement, and
the clock stage balances the tree with the macro pins counted. You build it
in ``build/cce_slice_rev3``, and every stage restarts only when its inputs
change. Every run below used 8 threads and took about 5 minutes from
synthesis to GDS.

Result
------

The figures are those of run ``a4``, on the RTL patch of ``0e7d660``. Sign-off
figures come from ``signoff run signoff/cce_slice_rev3.toml --only
slack,clocks,electrical --out build/signoff/rev3_layout_4``, which passed
all three groups, and the clock rows from ``make rev3-check-route``.

=============================== ================== ==================
figure                          released ECO       revision 3, ``a4``
=============================== ================== ==================
synthesized cells                                  70,183
placed cells (fill and taps
not counted)                    85,867             82,965
cells and macros (um2)          35,455.3           35,345.1
utilization after routing       64.13%             63.93%
setup ``func`` SS, sign-off     +28.6 ps           +81.3 ps
setup ``shift`` SS, sign-off    +1,436.9 ps        +1,158.2 ps
hold FF, sign-off               +10.7 ps           +18.0 ps
hold SS, sign-off               +26.9 ps           +41.4 ps
``core_clk`` skew, sign-off                        26.5 ps
clock slew at TT, sign-off      49.4 ps, spare     35.0 ps
``core_clk`` at SS              317.3 ps, 32.8     348.0 ps, 32.3
``core_clk`` at TT              245.7 ps, 23.8     268.6 ps, 23.8
``core_clk`` at FF              211.0 ps, 24.4     226.7 ps, 20.8
``axil_clk`` at SS              307.8 ps, 1.5      335.9 ps, 5.9
SLVT share                      6.97%              6.10%
router markers                  0                  0
banned instances                0                  0
macros in place                 18                 18
=============================== ================== ==================

Clock rows give the latest arrival and the skew with the macro pins
counted. The memories have a typical view only, so every figure through a
macro is an estimate.

The checks of ``flow/rev3.mk`` passed on ``a4``: ``rev3-check-floorplan``
(10 of 10), ``rev3-check-routed``, ``rev3-check-route``,
``rev3-check-banned``, ``rev3-compare-macros``, ``rev3-spare-check``,
``rev3-scan-shift`` (eight chains, every bit and element state) and
``rev3-equivalence`` (``EQUIVALENT (exit 0)`` against the patched RTL).

Memory gates
------------

Each gate (``ICGx8DC``) is placed before global placement on the free
sites nearest its macro's clock pin, 0.5 um outside the halo, and locked.
Its delay into the 25 fF pin is 37 to 42 ps at SS and about 20 ps at FF. On
the routed ``a4`` every macro pin arrives within the registers' own spread
at each corner:

====== ===================== ========== ===========================
corner registers (ps)        median     macro pins from the median
====== ===================== ========== ===========================
SS     315.7 to 348.0        329.8      -10.2 to +7.1 ps
TT     244.8 to 268.6        256.3      -9.6 to +2.8 ps
FF     206.0 to 226.7        217.3      -10.5 to +1.0 ps
====== ===================== ========== ===========================

The gate's enable setup is a clock gating check, timed at every stage. The
placement's figure has ideal clocks, so it is given less the gate's own
delay at 40 ps of clock slew (36.2 ps), which the tree puts between the
gate's clock pin and its macro's:

=========================== ==================== ==================
stage                       worst enable slack   gate
=========================== ==================== ==================
placement, less gate delay  +182.3 ps            staging bank 1
clock tree                  +143.8 ps            short-bar bank 1
route, extracted            +123.4 ps            short-bar bank 1
=========================== ==================== ==================

No enable misses, so no gate needs a registered enable.

Spare cells
-----------

``flow/cce_slice_rev3/spares.tcl`` places the 64 clusters of the spare
base's 16 kinds on its grid (``eco/spare_grid.tcl``, channels first), each
cell on the free sites nearest the cluster's point, and locks them. The
flops are ``SDFHx1_ASAP7_75t_R``, the design's own kind, with ``D`` on the
cluster's TIELO and ``CLK`` on the ``core_clk`` port's net, so the tree
builds their branches. The chains are stitched by location afterwards and
keep their count of eight. ``make rev3-spare-check`` on ``a4``::

    PASS leaves: 128 spare flops on 45 ungated core_clk leaves (at most 6 on one), SE on the design's scan enable nets or the scan_en tree, 0 faults
    PASS chains: 8 chains, 128 of 128 spare flops stitched as listed, 0 faults
    PASS whole clusters: every spare within 0.9 um of its cluster's centre, within 4.0 um, 0 faults
    PASS halos: no spare within 1.00 um of 18 macros, 0 faults
    PASS reach flop0: 22.1 um at most, within 25.0 um, from hold17009 at (196.6, 140.5), 64 free

Every kind reaches every placed cell within 22.1 to 22.7 um, and the check
reads no pending row.

How it got there
----------------

The first placement on the revision's RTL gave each spare's tied input a
tie cell of its own: design repair split the clusters' tie nets (``RSZ-9912
... added 1155``), which the spare check would have failed. The tie nets
are now under ``set_dont_touch``.

Run ``a0`` took the memory gates' clock pins off the tree and hung each on
the ungated tree net within 30 um (60 um before the balance) that brought
its macro pin nearest the median, measured on the global routes. It failed
the clock check::

    FAIL SS core_clk skew 63.7 ps over 60.0 ps
    FAIL SS core_clk 7 of 18 macro clock pins outside the registers' 278.1 to 313.0 ps
      u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_macro/clk   266.6 ps, -32.3 ps from the median, gate clock pin 224.0 ps
      u_glyph_index.g_bank[3].u_sram.u_macro/clk               330.2 ps, +31.4 ps from the median, gate clock pin 291.0 ps

In the macro channels the ungated tree has nets only at its last levels,
about 40 ps apart, and the nets of the level above lie 40 to 90 um away. A
stub that long slowed the registers below its net by up to 30 ps. Left on
the tree while it is built, each gate is a tap for the tree builder, as the
unit gates are, and its clock pin comes one gate delay ahead of the
registers. In ``a1`` every macro pin landed within 10 ps of the median at
SS and FF on the global routes, and the clock stage now moves only a gate
that lies outside that band (two in ``a4``, on stubs of 8.7 and 15.1 um).

Sign-off's ``electrical`` failed on ``a1``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_pix_tvalid

Timing-driven global placement had remapped the logic behind that port's
buffer into it. In ``a2`` the port nets were kept to their buffers after
the scan stitch, too late, and in ``a3`` straight after ``buffer_ports``,
which cleared it.

======== ======================================= ========== ========== ========== ===========
run      change                                  setup SS   hold FF    skew SS    macro pins
                                                 sign-off   sign-off   own check  at SS
======== ======================================= ========== ========== ========== ===========
a0       gates hung on the built tree                                  63.7 ps    -32 to +31
a1       gates left to the tree builder          +72.9 ps   +18.1 ps   48.5 ps    -9 to +7
a2       port nets kept after the stitch         +51.0 ps   +18.1 ps   50.4 ps    inside
a3       port nets kept after ``buffer_ports``   +92.9 ps   +17.5 ps   30.8 ps    -7 to +17
a4       RTL patch of ``0e7d660``                +81.3 ps   +18.0 ps   32.3 ps    -10 to +7
======== ======================================= ========== ========== ========== ===========

Runs ``a0`` to ``a3`` are on the RTL patch of ``b9801ae``. In ``a3`` the
macro pin of tile buffer A bank 3 arrived 0.3 ps after the latest register
at SS, which the check failed. Skew in ``a1`` and ``a2`` came from the
residual coder's gated branch, which the global routes put at the median
and the extracted route 25 to 30 ps late.

Power and IR drop
-----------------

``signoff run signoff/cce_slice_rev3.toml -j 4 --only power,ir --out
build/signoff/rev3_layout_4_ir`` on ``a4`` took 14 minutes::

    PASS  power        3 of 3 items passed, 319 s
    PASS  ir           2 of 2 items passed, 503 s
    figures: power_mw=158.9

The workload draws 158.9 mW at SS against the released ECO's 207.6 mW, of
which 146.0 mW is the macros' (stated power and clock pins) and 3.8 mW the
clock tree. The worst static drop is 1.47% (9.25 mV) on VDD and 1.43% on
VSS, both at ``clkbuf_0__016066_`` (81.8, 122.9), against 3% per rail. Both
rest on the memories' typical-only view and are estimates.

Checks seen failing
-------------------

- ``scripts/clock_report.tcl`` with ``CLOCK_MACRO_PINS=1`` failed on
  ``a0`` and ``a3`` as above.
- ``scripts/check_spares.py`` on a copy of the ``a4`` DEF with
  ``spare_c10_inv1`` moved 10 um east and ``spare_c20_nand2`` moved onto
  the glyph index::

      FAIL whole clusters: every spare within 224.4 um of its cluster's centre, within 4.0 um, 17 faults
           spare_c10_inv1 lies within 1.00 um of u_bar_index.g_short_bank\[1\].u_sram.u_macro
      FAIL halos: no spare within 1.00 um of 18 macros, 3 faults

  and with a chain list whose chain 0 starts at ``scan_in[1]``, and without
  ``--scan-enable-port``::

      spare_c44_flop0/SI is not driven by scan_in[1]
      FAIL leaves: 128 spare flops on 5 ungated core_clk leaves (at most 2 on one), SE on the design's scan enable nets, 118 faults

The scripts that the released checks also run keep their results. ``make
check-route`` on the frozen layout and ``make spare-check`` on the spare
base gave the same ``PASS``, ``FAIL`` and ``PENDING`` lines as before the
change.

Failed or unchecked
-------------------

- Insertion at SS rose from 315.8 ps in ``a3`` to 348.0 ps in ``a4``,
  within 380 ps but over the plan's aim of 340 ps. The tree builder made a
  tree of 12 levels for the new netlist, where the first trials on the
  earlier patch had 10. Its cause was not traced.
- The clock stage does not hang the gates on the built tree as a first
  step, for the reason above. It takes a gate off only where its macro pin
  lies more than 10 ps from the median.
- The routes hold 3,962 hold buffers in ``a4`` and 4,464 to 4,701 in
  ``a1`` to ``a3``, about as many as the grade.

Whole sign-off
--------------

``signoff run signoff/cce_slice_rev3.toml -j 6 --record --out
build/signoff/rev3_record`` on the layout of ``a4`` (commit ``33c2f6c``)
took 40 minutes beside CI and wrote the revision's figures to
``runs/signoff.csv``. Every group passed. The ``mutants`` group passed
its bars with six survivors: the five of revision 2 and mutant 17 (a memory
gate's test pin inverted), which only the revision's own gate edge check
sees (``runs/rev3_function.rst``)::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  crossings    3 of 3 items passed, 252 s
   PASS  frozen       4 of 4 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  lvs          7 of 7 items passed, 471 s
   PASS  macros       11 of 11 items passed, 493 s
   PASS  coverage     3 of 3 items passed, 705 s
   PASS  parasitics   3 of 3 items passed, 732 s
   PASS  bench        15 of 15 items passed, 732 s
   PASS  electrical   13 of 13 items passed, 732 s
   PASS  slack        45 of 45 items passed, 736 s
   PASS  corners      14 of 14 items passed, 736 s
   PASS  routing      6 of 6 items passed, 821 s
   PASS  rtl          7 of 7 items passed, 879 s
   PASS  power        3 of 3 items passed, 956 s
   PASS  exceptions   3 of 3 items passed, 1074 s
   PASS  constrained  19 of 19 items passed, 1075 s
   PASS  clocks       16 of 16 items passed, 1075 s
   PASS  sdc          20 of 20 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 1153 s
   PASS  gatesim      24 of 24 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1654 s
   PASS  mutants      2 of 2 items passed, 1796 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 354 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce_slice-rev3: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: setup +81.3 ps, hold +18.0 ps, 158.9 mW (estimate), 70,165
synthesized cells, 790,500 um of wire.
