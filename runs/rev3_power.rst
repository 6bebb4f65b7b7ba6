Power of revision 3
===================

Revision 3 (``cce_slice-rev3``, layout ``a4`` of ``runs/rev3_layout.rst``)
draws 158.9 mW in the bench's workload at SS, against 207.6 mW for the
released ECO and the locked goal of 180 mW. The revision was judged in two
steps, each by sign-off's power group on the same workload. A clock gate on
each of the 18 memories took the power to 165.3 mW, and the gates of the
bar index's result table and set rows and of the subcodec palette then took
it to 158.9 mW. The memories have a typical view only, and sign-off adds the
stated 138 mW of macro power to them, so every total below and every figure
of a macro is an estimate.

Sign-off runs
-------------

=================== ===================================== ======================================= ======== ========
step                sign-off folder                       layout                                  commit   power mW
=================== ===================================== ======================================= ======== ========
released ECO        ``build/signoff/power_baseline``      ``build/cce_slice_eco/final``           832fd0e   207.632
memory gates only   ``build/signoff/rev3_power_step1``    ``build/rev3_step_memory_gates/final``  f2cec0a   165.345
plus register gates ``build/signoff/rev3_layout_4_ir``    ``build/cce_slice_rev3/final`` (``a4``) 0f6b1b8   158.901
=================== ===================================== ======================================= ======== ========

The released ECO's run is described in ``runs/power_baseline.rst``. The run
of ``a4`` is the one of ``runs/rev3_layout.rst``, on the RTL patch of
``0e7d660``. It was made on commit ``0f6b1b8``, with the layout flow of
revision 3 in the working tree (committed later as ``276f8b8``)::

   signoff run signoff/cce_slice_eco.toml -j 4 --only power --out build/signoff/power_baseline
   signoff run signoff/cce_slice_rev3.toml -j 4 --only power,ir --out build/signoff/rev3_layout_4_ir

The run of the step between was made on commit ``f2cec0a`` with a clean
working tree, and took 6.8 minutes::

   signoff run signoff/cce_slice_rev3.toml -j 4 -D REV3_BUILD=build/rev3_step_memory_gates \
     --only power --out build/signoff/rev3_power_step1

   PASS  power        3 of 3 items passed, 408 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 0 to 98048.2 ns of the run's 98048.2
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=165.34

Its items read "165.3 mW on the run test=workload, mode func, corner SS" and
"100 % (at least 95), of 341143 pins".

The step between
----------------

The memory-gates-only RTL is the released ``rtl/`` with
``eco/rev2/rtl.patch`` and then ``eco/rev3/rtl.patch`` as of ``7e90c47``
(``git show 7e90c47:eco/rev3/rtl.patch``), copied as ``eco/rev3.mk`` does
and laid out with the present flow of revision 3::

   make rev3 REV3_BUILD=build/rev3_step_memory_gates \
     REV3_FILES=build/rev3_step_memory_gates/sources/rtl/files.f

The copy lies in ``sources/`` rather than ``src/``. ``eco/rev3.mk`` has a
rule for ``$(REV3_BUILD)/src/rtl/files.f`` that would rebuild that copy
from the present patch whenever the patch is newer than the copy. The
stamps of the frozen flow were recomputed before the run and matched, so
nothing upstream was rebuilt, and ``build/cce_slice_rev3`` kept its dates.
The run was made on commit ``6c33d0c``, whose working tree held changes to
``README.rst``, ``eco/rev3/tb.patch``, ``eco/rev3_check.mk``, a planted
fault and ``signoff/cce_slice_rev3.toml``, none of which the layout reads.
It used 8 threads and took 4.5 minutes from synthesis to GDS.

=================================== ============================ ==================
figure                              memory gates only            ``a4``
=================================== ============================ ==================
synthesized cells                   71,082                       70,183
placed cells (fill and taps
not counted)                        84,062                       82,965
cells and macros (um2)              35,444.0                     35,345.1
routed setup, the flow's timing     +61.2 ps
routed hold, the flow's timing      +18.8 ps
router markers                      0                            0
worst memory gate enable slack      +142.4 ps                    +123.4 ps
=================================== ============================ ==================

As on ``a4``, the clock stage found 2 of the 18 memory pins more than 10 ps
from its aims on the global routes after every round. This layout serves only to measure the step, so its
timing and clock checks were not run.

Sign-off took the ``-D`` override. Its ``report.json`` lists
``build/rev3_step_memory_gates/final/cce_slice.def`` and the synthesized
netlist of that folder among its inputs, and the layout export read that
DEF. The design
file ``design_rev3.json`` still names revision 3's RTL and bench in
``build/cce_slice_rev3/src``, and the power run compiled those files
together with the flattened netlist of the scratch layout
(``activity/flat.sv``), which comes first in its file list. The simulated
``cce_slice`` is the netlist's. The run prints ``SIGNOFF netlist``, its
``flat.sv`` holds no line of ``u_result_gate``, ``u_row_gate`` or
``u_palette_gate`` (the run of ``a4`` has 3), and the built model has
no name of the RTL such as ``result_table``. The bench is the same file as
in the run of ``a4``, with the same hash.

Breakdown of revision 3
-----------------------

``make power-breakdown POWER_DIR=build/signoff/rev3_layout_4_ir`` gives the
tables below.

============= ====== ======== ========= ======= ======= ========
group         cells  internal switching leakage stated  total mW
============= ====== ======== ========= ======= ======= ========
clock            562    1.566     2.030   0.159   0.000    3.755
sequential     14015    5.260     0.312   0.084   0.000    5.656
combinational 193410    0.824     2.316   0.331   0.000    3.471
macro             18    5.436     0.262   2.320 138.000  146.018
total         208005   13.086     4.920   2.894 138.000  158.901
============= ====== ======== ========= ======= ======= ========

The macros' own part is 8.018 mW beside the stated 138 mW: 5.436 mW
internal, 0.262 mW switching on the nets that they drive and 2.320 mW
leakage (estimates). The internal part was 47.729 mW in the released ECO.
The monitor's count of gated edges puts it at 5.401 mW (edges x 2 x 1.345
pJ at 1,066.5 MHz), which the sign-off figure matches within 0.04 mW.

=================== ===== ======== ========= ======= ========
clock tree cells    count internal switching leakage total mW
=================== ===== ======== ========= ======= ========
buffers               530    1.534     2.004   0.157    3.696
macro clock buffers     0    0.000     0.000   0.000    0.000
unit clock gates       10    0.007     0.005   0.000    0.013
memory gates           18    0.022     0.020   0.002    0.044
register gates          3    0.001     0.000   0.000    0.002
divider gate            1    0.001     0.001   0.000    0.002
clock group           562    1.566     2.030   0.159    3.755
=================== ===== ======== ========= ======= ========

The memory gates replace the released ``BUFx8`` leaf of each macro. Their
switching power is that of the 25 fF macro clock pin in the enabled cycles
alone.

======================== ===== ======== ======== ======= ========
registers of unit        bits  internal total mW clock % change %
======================== ===== ======== ======== ======= ========
u_subcodec_coder          2477    1.010    1.090    38.5      2.5
u_bar_index               4014    0.800    0.833    19.9      0.3
u_residual_coder           718    0.711    0.722    98.0      1.9
u_stream_packer           1227    0.436    0.476    31.5      3.2
u_pixel_in                 383    0.410    0.443   100.0      8.7
g_engine[0].u_bar_engine   742    0.291    0.317    37.6      2.3
g_engine[4].u_bar_engine   742    0.282    0.311    36.4      2.3
g_engine[2].u_bar_engine   742    0.272    0.294    35.3      2.3
u_glyph_matcher            179    0.211    0.253    98.0     17.5
u_glyph_index              195    0.199    0.200   100.0      0.0
g_engine[1].u_bar_engine   742    0.116    0.143    12.7      2.2
g_engine[5].u_bar_engine   742    0.114    0.139    12.7      2.1
g_engine[3].u_bar_engine   742    0.113    0.136    12.6      2.2
(top level)                129    0.131    0.132    99.5      0.0
u_axil_regs                162    0.083    0.083    50.0      0.0
u_tile_buffer               67    0.068    0.070   100.0      2.2
u_clock_reset               10    0.011    0.011    90.0     10.0
u_glyph_control              2    0.002    0.002   100.0      0.0
all registers            14015    5.260    5.656    35.5      2.1
======================== ===== ======== ======== ======= ========

The top level holds the 128 spare flops, which draw 0.131 mW on ungated
``core_clk``. The glyph control and the extra glyph matcher bit are
revision 2's.

========== ====== ========== ============
flavour    cells  leakage mW % of leakage
========== ====== ========== ============
_L (LVT)     8760      0.069          2.4
_R (RVT)    69128      0.103          3.6
_SL (SLVT)   5059      0.402         13.9
macros         18      2.320         80.2
========== ====== ========== ============

Of the SLVT leakage, 0.157 mW is the 506 SLVT clock buffers and 0.245 mW
the 4,553 SLVT logic cells.

Before and after
----------------

``make power-breakdown POWER_DIR=NEW POWER_BEFORE=OLD`` compared the three
runs in turn (step against the released ECO, ``a4`` against the step, and
``a4`` against the released ECO). The last two columns give the change of
each step. The totals and the macro rows are estimates.

=================== ============ ================= ======== ============ ============
figure (mW)         released ECO memory gates only ``a4``   memory gates register gates
=================== ============ ================= ======== ============ ============
power                    207.632           165.345  158.901      -42.287       -6.444
internal                  60.254            18.281   13.086      -41.973       -5.195
switching                  6.528             6.140    4.920       -0.388       -1.219
leakage                    2.850             2.924    2.894       +0.074       -0.029
clock                      5.252             5.476    3.755       +0.224       -1.721
sequential                10.119            10.254    5.656       +0.135       -4.598
combinational              3.710             3.584    3.471       -0.126       -0.113
macro                    188.551           146.030  146.018      -42.521       -0.012
=================== ============ ================= ======== ============ ============

=================== ============ ================= ============
clock tree (mW)     released ECO memory gates only ``a4``
=================== ============ ================= ============
buffers             526, 4.914   496, 5.416        530, 3.696
macro clock buffers 18, 0.323    0                 0
unit clock gates    10, 0.013    10, 0.013         10, 0.013
memory gates        0            18, 0.045         18, 0.044
register gates      0            0                 3, 0.002
divider gate        1, 0.002     1, 0.002          1, 0.002
=================== ============ ================= ============

Each macro's own part, without the stated power (estimates):

========================================== ============ ================= ======
macro (mW)                                 released ECO memory gates only ``a4``
========================================== ============ ================= ======
u_tile_buffer.g_buffer[0].g_bank[0].u_sram        3.044             0.505  0.504
u_tile_buffer.g_buffer[0].g_bank[1].u_sram        3.066             0.509  0.507
u_tile_buffer.g_buffer[0].g_bank[2].u_sram        3.043             0.502  0.501
u_tile_buffer.g_buffer[0].g_bank[3].u_sram        3.070             0.521  0.521
u_tile_buffer.g_buffer[1].g_bank[0].u_sram        3.029             0.473  0.473
u_tile_buffer.g_buffer[1].g_bank[1].u_sram        3.065             0.494  0.494
u_tile_buffer.g_buffer[1].g_bank[2].u_sram        3.032             0.472  0.472
u_tile_buffer.g_buffer[1].g_bank[3].u_sram        3.066             0.494  0.494
u_glyph_index.g_bank[0..3].u_sram, each           2.997             0.136  0.136
u_bar_index.g_bar_bank[0].u_sram                  3.021             0.445  0.442
u_bar_index.g_bar_bank[1].u_sram                  3.005             0.440  0.439
u_bar_index.g_short_bank[0].u_sram                3.023             0.446  0.443
u_bar_index.g_short_bank[1].u_sram                3.004             0.440  0.439
u_stream_packer.g_fifo_bank[0].u_sram             1.038             0.862  0.862
u_stream_packer.g_fifo_bank[1].u_sram             1.059             0.883  0.883
all 18                                           50.551             8.030  8.018
========================================== ============ ================= ======

Each step against the plan
--------------------------

The plan's estimates are those of ``doc/plan.rst``. Both savings contain
macro figures and are estimates.

==================================== ============ =========== ========================
step                                 plan mW      measured mW run
==================================== ============ =========== ========================
a gate on each of the 18 memories    42.3         42.287      ``rev3_power_step1``
gates of the three register groups   4.6          6.444       ``rev3_layout_4_ir``
both                                 46.9         48.731
==================================== ============ =========== ========================

Memory gates. Each macro's clock pin now sees only the edges of its enabled
cycles, so the macros' internal power fell from 47.729 to 5.436 mW. With the
switching on their own nets the macro group lost 42.521 mW, against the
plan's 42.311 mW for the pins alone. The 18 ``BUFx8`` leaves of the macros
(0.323 mW) are gone, and the 18 gates cost 0.045 mW with their output nets,
against the plan's 0.022 mW for the cells alone. The new tree draws 0.503 mW
more in its buffers than the released one, and the spare flops add 0.131 mW.
The net saving of 42.287 mW matches the plan's net estimate of 42.289 mW,
but only because these costs nearly cancel the macro nets and leaf buffers
that the plan did not count.

Register gates. The three groups take an edge only when they load:

============================================ ==== ============= ============ ========== =========
register group                               bits before mW     after mW     saving mW  plan mW
============================================ ==== ============= ============ ========== =========
``u_bar_index.result_table``                 2816         2.836        0.096      2.740      2.73
``u_subcodec_coder.palette_q``               1536         1.420        0.029      1.391      1.40
``u_bar_index.bar_row``, ``short_row``        512         0.512        0.050      0.462      0.48
three groups                                 4864         4.768        0.175      4.593      4.61
============================================ ==== ============= ============ ========== =========

The registers alone saved 4.598 mW, as planned. The step saved 6.444 mW in
all because the tree buffers fell by 1.721 mW. The leaf buffers of these
4,864 flops now toggle only in the cycles that the gates pass, which the
plan had left uncounted. The three gates cost 0.002 mW. Both steps are
separate layouts with their own placement and tree, so each difference also
holds up to a few tenths of a milliwatt of layout noise (combinational
-0.113 mW, leakage -0.029 mW in the second step).

Enable duty of revision 3
-------------------------

The monitor was run on revision 3's RTL and patched bench, the copies in
``build/cce_slice_rev3/src`` that the power run of ``a4`` also read. This
run and the breakdowns were made on commit ``f2cec0a``, with the script
changes below in the working tree::

   make memory-duty DUTY_RTL_FILES=build/cce_slice_rev3/src/rtl/files.f DUTY_BUILD=build/rev3_power_duty \
     DUTY_OPTIONS="--bench build/cce_slice_rev3/src/tb/cce_slice_tb.sv --memory-gates --register-gates"

The revision's wrapper feeds its macro from the memory gate, so the monitor
now counts at the macro's own clock pin (``u_sram.u_macro.clk``), which is
the wrapper's clock in the released RTL. ``--memory-gates`` and
``--register-gates`` add the revision's 21 gates to the gate table, and the
cell models are taken from the bench's own folder, since the released
``tb/models`` has no ``ICGx8DC`` model. The run passed, with 104,529
``core_clk`` cycles:

=============================== ============== ============== ==============
memory                          enabled %      gate open %    edge %
=============================== ============== ============== ==============
tile buffer 0, banks 0 to 3     12.11 to 12.13 12.11 to 12.13 12.11 to 12.13
tile buffer 1, banks 0 to 3     11.27 to 11.33 11.27 to 11.33 11.27 to 11.33
glyph index, each               0.24           0.24           0.24
bar and short-bar index, each   10.71          10.71          10.71
staging pair, each              25.39          25.39          25.39
=============================== ============== ============== ==============

Every macro clock pin now sees exactly the edges of its enabled cycles, and
no macro asked for an access on an edge that its gate held back. The unit
gates and the divider are open as in the released ECO (bar engines 12.62 to
37.63%, glyph matcher and residual coder 97.99%, subcodec coder 99.15%,
stream packer 31.50%, divider 50.00%).

=================================== ======== =============== ===========
register gate                       open %   group           load %
=================================== ======== =============== ===========
``u_bar_index.u_row_gate``             5.23  set rows               5.23
``u_bar_index.u_result_gate``          3.06  result table           3.06
``u_subcodec_coder.u_palette_gate``    1.35  palette                1.35
=================================== ======== =============== ===========

Each register gate opens exactly in the cycles in which its group loads. The
memory-gates-only RTL gave the same memory and gate shares (run in
``build/rev3_power_duty/step``). In the simulator (``--simulator``) each new
gate passed one more edge than in Verilator, while its latch was still
unknown at the start, and the divider 12 more, as for the released RTL. The
accesses were the same.

Considered and left out
-----------------------

=================================== ==== =========== ===================================================
registers or change                 bits ``a4`` mW   reason
=================================== ==== =========== ===================================================
coders' ``gb_data_q``, ``work_q``,  930  0.976       behind the unit gates, so each needs its own gate
``hold_q``                                           on ungated ``core_clk`` with the unit's enable
                                                     folded in, and the load shares were not measured
                                                     (saving up to 0.90 mW)
``u_bar_index.touched``             256  0.251       load share not measured (up to 0.25 mW)
``u_glyph_index.row_q``             128  0.131       load share not measured (up to 0.13 mW)
synthesis's clock gating                             a gate per word of the result table would save
                                                     about 2.77 mW with 128 ``ICGx1``, against 2.74 mW
                                                     measured for the single gate, and every gate of
                                                     the RTL is counted in the scan and clock checks
a flavour change for leakage                         cells leak 0.574 mW at SS (0.530 mW released)
                                                     and moving every SLVT logic cell to LVT saves at
                                                     most about 0.2 mW, which does not pay for the
                                                     timing risk
=================================== ==== =========== ===================================================

The left-out register groups would save about 1.3 mW at most, against 21.1
mW of room under the goal.

Changes to the scripts
----------------------

``scripts/memory_duty_top.sv`` counts each macro at ``u_sram.u_macro.clk``
and has the memory and register gates under ``DUTY_MEMORY_GATES`` and
``DUTY_REGISTER_GATES``, which ``scripts/memory_duty.py`` defines from its
new options. ``scripts/power_breakdown.py`` shows memory gates and register
gates as kinds of their own in the clock tree, only where the design has
them, and adds the registers by unit to a comparison. The released
measurement gives the same figures as before. ``make memory-duty
DUTY_BUILD=build/rev3_power_duty/released`` gave the same ``DUTY`` lines and
tables as ``build/power_baseline/duty_make``, and ``power_breakdown.py`` on
``build/signoff/power_baseline`` printed exactly
``build/power_baseline/breakdown.txt``.

The gate count of ``memory_duty.py --log`` was seen to fail on a wrong
option, with exit 1 in each case::

   memory_duty: FAIL: 18 memories, 32 gates and 3 register groups reported, expected 18, 11 and 3
   memory_duty: FAIL: 18 memories, 11 gates and 3 register groups reported, expected 18, 29 and 3

The first is revision 3's log read without the gate options, the second the
released log read with ``--memory-gates``.

Not checked
-----------

- Only the power group ran on the step between, so its slack, clocks, IR
  drop and the project's checks are unknown. It is a measurement, not a
  candidate layout.
- The power run of the step compiled revision 3's final RTL from
  ``build/cce_slice_rev3/src`` beside the scratch netlist. Only the
  netlist's ``cce_slice`` was simulated, but the run did not read the
  step's own RTL copy.
- Glitch power is left out, as sign-off notes.
- Every macro figure and every total rests on the typical-only SRAM view
  and the stated power, so all of them are estimates.
- The two steps are separate layouts, so the split between them holds the
  differences of two placements and trees as well as the RTL change.
