Power baseline of the released ECO
==================================

The released ECO ``cce_slice-eco`` draws 207.6 mW in the bench's sustained
workload (``+test=workload``, 25 raw 64x64 tiles at full rate, judged from
time 0). Of that, 138 mW is the stated macro power (8 mW for each 256x128
macro, 5 mW for each 256x64), which no design change moves. Revision 3 must
bring the total to 180 mW or less, and its changes are planned from the
figures below.

Sign-off run
------------

The run is ``signoff run signoff/cce_slice_eco.toml -j 4 --only power --out
build/signoff/power_baseline`` on commit ``832fd0e``, on the built layout
``build/cce_slice_eco/final``. ``--only power`` builds its own inputs
(layout export, extraction at SS, the workload on the final netlist), and
took 6.5 minutes::

    PASS  power        3 of 3 items passed, 391 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=207.63

Its items say "207.6 mW on the run test=workload, mode func, corner SS" and
"100 % (at least 95), of 348337 pins". The figure equals the recorded
``power_mw`` of 207.632 in ``runs/signoff.csv``.

The power corner is SS (0.63 V, 100 C), set by ``[power] corner = "SS"`` in
``signoff/cce_slice.limits.toml``, and the timer reads the kit's ``_SS_``
Liberty files. The macros have a typical view only (0.7 V, 25 C), so every
figure below that involves a macro is an estimate.

Breakdown
---------

``make power-breakdown POWER_DIR=build/signoff/power_baseline`` prints the
tables below (``scripts/power_breakdown.py``). It rebuilds sign-off's groups
from ``power/clocks.log`` and ``power/instances.tsv`` and stops if any sum
differs from ``report.json`` by more than 0.01 mW.

============= ====== ======== ========= ======= ======= ========
group         cells  internal switching leakage stated  total mW
============= ====== ======== ========= ======= ======= ========
clock            555    1.892     3.251   0.109   0.000    5.252
sequential     13884    9.726     0.319   0.074   0.000   10.119
combinational 193457    0.907     2.457   0.346   0.000    3.710
macro             18   47.729     0.501   2.320 138.000  188.551
total         207914   60.254     6.528   2.850 138.000  207.632
============= ====== ======== ========= ======= ======= ========

The combinational count includes fill, decap and tap cells, which draw
nothing. The macros' own part is 50.551 mW: 47.729 mW internal, 0.501 mW
switching on the nets that they drive and 2.320 mW leakage (estimates).
Every 256x128 macro draws 2.868 to 2.871 mW internal, whatever its use, and
each 256x64 macro 0.907 mW. The macro clock pin is charged 1.345 pJ on each
rising and each falling edge, so a pin that sees every cycle costs 2.869 mW
at 1,066.5 MHz. A figure of 1.345 pJ per cycle would give half of what
sign-off charges.

=================== ===== ======== ========= ======= ========
clock tree cells    count internal switching leakage total mW
=================== ===== ======== ========= ======= ========
buffers               526    1.767     3.042   0.105    4.914
macro clock buffers    18    0.116     0.203   0.004    0.323
inverters               0    0.000     0.000   0.000    0.000
clock gates            10    0.007     0.006   0.000    0.013
divider gate            1    0.001     0.001   0.000    0.002
clock group           555    1.892     3.251   0.109    5.252
=================== ===== ======== ========= ======= ========

The switching power of a clock cell is that of the net that it drives,
register and macro clock pins included.

======================== ===== ======== ======== ======= ========
registers of unit        bits  internal total mW clock % change %
======================== ===== ======== ======== ======= ========
u_bar_index               4014    3.999    4.024   100.0      0.3
u_subcodec_coder          2477    2.400    2.481    99.1      2.5
u_residual_coder           718    0.713    0.727    98.0      1.9
u_stream_packer           1227    0.434    0.470    31.5      3.2
u_pixel_in                 383    0.419    0.458   100.0      8.7
g_engine[0].u_bar_engine   742    0.293    0.318    37.6      2.4
g_engine[4].u_bar_engine   742    0.281    0.310    36.4      2.4
g_engine[2].u_bar_engine   742    0.277    0.306    35.3      2.4
u_glyph_matcher            178    0.206    0.245    98.0     17.6
u_glyph_index              195    0.199    0.199   100.0      0.0
g_engine[3].u_bar_engine   742    0.115    0.141    12.6      2.2
g_engine[5].u_bar_engine   742    0.115    0.137    12.7      2.2
g_engine[1].u_bar_engine   742    0.115    0.137    12.7      2.2
u_axil_regs                162    0.083    0.084    50.0      0.0
u_tile_buffer               67    0.068    0.071   100.0      2.2
u_clock_reset               10    0.011    0.011    90.0     10.0
(top level)                  1    0.000    0.000    35.3      7.1
all registers            13884    9.726   10.119    68.9      2.1
======================== ===== ======== ======== ======= ========

Clock % is the mean share of ``core_clk`` cycles with an edge at the
register, and change % the mean share of cycles in which its output changes,
both from sign-off's activity file. A register clocked in every cycle costs
about 1 uW, changed or not, so register power follows the clock share.

========== ====== ========== ============
flavour    cells  leakage mW % of leakage
========== ====== ========== ============
_L (LVT)     7082      0.048          1.7
_R (RVT)    72804      0.104          3.7
_SL (SLVT)   5981      0.377         13.2
macros         18      2.320         81.4
========== ====== ========== ============

Of the SLVT leakage, 0.109 mW is the 494 SLVT clock buffers and 0.268 mW
the 5,487 SLVT logic cells (49 nW each against 7 nW for an LVT cell).

Enable duty
-----------

``make memory-duty`` (``scripts/memory_duty.py``) builds the released RTL
(``rtl/files.f``) and testbench in Verilator with a monitor top,
``scripts/memory_duty_top.sv``, which reaches into the bench by hierarchical
names and changes nothing in ``rtl/`` or ``tb/``. It runs ``+test=workload
+period_ns=0.9376`` and counts, at every edge of each macro's own clock pin,
reads, writes and clears (writes while the glyph index or the bar index
clears). Shares are of the 104,529 ``core_clk`` cycles of the run, which
passed. The same monitor run in the simulator (``--simulator``) gave the
same counts, except 12 more divider edges while the resets were unknown.

========================================== ====== ======= ======= ===== ======
macro                                      read % write % clear % any % edge %
========================================== ====== ======= ======= ===== ======
u_tile_buffer.g_buffer[0].g_bank[0].u_sram   8.95    3.18    0.00 12.13 100.00
u_tile_buffer.g_buffer[0].g_bank[1].u_sram   8.94    3.18    0.00 12.13 100.00
u_tile_buffer.g_buffer[0].g_bank[2].u_sram   8.93    3.18    0.00 12.11 100.00
u_tile_buffer.g_buffer[0].g_bank[3].u_sram   8.92    3.18    0.00 12.11 100.00
u_tile_buffer.g_buffer[1].g_bank[0].u_sram   8.39    2.94    0.00 11.33 100.00
u_tile_buffer.g_buffer[1].g_bank[1].u_sram   8.36    2.94    0.00 11.30 100.00
u_tile_buffer.g_buffer[1].g_bank[2].u_sram   8.34    2.94    0.00 11.28 100.00
u_tile_buffer.g_buffer[1].g_bank[3].u_sram   8.33    2.94    0.00 11.27 100.00
u_glyph_index.g_bank[0..3].u_sram            0.00    0.00    0.24  0.24 100.00
u_bar_index.g_bar_bank[0..1].u_sram          5.23    5.23    0.24 10.71 100.00
u_bar_index.g_short_bank[0..1].u_sram        5.23    5.23    0.24 10.71 100.00
u_stream_packer.g_fifo_bank[0..1].u_sram    12.69   12.69    0.00 25.39  31.50
========================================== ====== ======= ======= ===== ======

The glyph index sees only its 256-cycle clear, because raw 64x64 tiles are
too large for a glyph lookup. Every bar lookup reads a set and writes it
back. The staging pair is enabled in 80% of the edges that the packer's gate
lets through. No macro asked for an access on an edge that its gate held
back.

================================ ======
clock gate                       open %
================================ ======
g_engine[0].u_bar_engine          37.63
g_engine[1].u_bar_engine          12.72
g_engine[2].u_bar_engine          35.29
g_engine[3].u_bar_engine          12.62
g_engine[4].u_bar_engine          36.44
g_engine[5].u_bar_engine          12.66
u_glyph_matcher                   97.99
u_residual_coder                  97.99
u_subcodec_coder                  99.15
u_stream_packer                   31.50
u_clock_reset.u_divider_gate      50.00
================================ ======

The glyph matcher, residual coder and subcodec coder gates stay open in
almost every cycle of this workload, in which pixels arrive at full rate.

Savings of the planned changes
------------------------------

Memory clock gates. A gate on each macro saves the clock pin energy of the
edges in which the macro is not enabled, (edge share - enabled share) x 2 x
1.345 pJ x 1,066.5 MHz, less the gate's own power. The gate's cost is
OpenSTA's instance power of one ``ICGx8DC_ASAP7_75t_L`` from the kit's SS
LVT tables, driving 25 fF, with its clock every cycle, its output in the
enabled share and one enable change in every four enabled cycles: 0.80 uW
when always closed (0.71 uW internal, 0.09 uW leakage), 1.25 to 1.82 uW at
these shares. Every figure here is an estimate.

================================ ===== ===== ========= ======= ======
macros                           count any % saving mW gate uW net mW
================================ ===== ===== ========= ======= ======
tile buffer 0, each bank             4 12.12     2.521    1.31  2.520
tile buffer 1, each bank             4 11.30     2.545    1.28  2.544
glyph index, each                    4  0.24     2.862    0.81  2.861
bar and short-bar index, each        4 10.71     2.562    1.25  2.560
staging pair, each (from 31.50%)     2 25.39     0.175    1.82  0.174
all 18                              18          42.311    22.3 42.289
================================ ===== ===== ========= ======= ======

The staging pair saves only if its gates take ``core_clk`` with the packer's
enable folded in. The gate's output net then also toggles only in enabled
cycles, which takes up to 0.2 mW more off the macro clock buffers (0.203 mW
switching today). That is not counted.

Register gating. The largest register groups that hold their value in most
cycles are below. The load share is measured by the same monitor, as the
share of cycles in which any word of the group is written. The saving is the
group's internal power times the share of its edges that a gate would remove.

================================= ==== ======== ======= ====== ============= ==========
register group                    bits internal clock % load % clock         saving mW
================================= ==== ======== ======= ====== ============= ==========
u_bar_index.result_table          2816    2.822   100.0   3.06 ``core_clk``        2.73
u_subcodec_coder.palette_q        1536    1.416    99.1   1.35 subcodec gate       1.40
u_bar_index.bar_row, short_row     512    0.504   100.0   5.23 ``core_clk``        0.48
u_bar_index.touched                256    0.249   100.0        ``core_clk``  up to 0.25
coders' gb_data_q, work_q, hold_q  930    0.935    98.5        unit gates    up to 0.90
u_glyph_index.row_q                128    0.130   100.0        ``core_clk``  up to 0.13
================================= ==== ======== ======= ====== ============= ==========

``result_table`` needs one gate on ``result_valid`` (2.73 mW), or one gate
for each of its 128 words, as synthesis's clock gating would give from the
word enables (about 2.77 mW, with 128 ``ICGx1`` cells at 0.42 uW each).
``palette_q`` and the coders' groups sit behind their unit's gate. Each
needs its own gate on ungated ``core_clk`` with the unit's enable folded in,
because a second gate behind the unit's gate would add a gate delay that the
clock tree does not pad. The three measured groups give about 4.6 mW. The
leaf buffers that clock them would also toggle less, which is not counted.

Leakage. Cells leak 0.530 mW at SS. Moving every SLVT logic cell to LVT
would save at most 0.23 mW, and every LVT cell to RVT 0.04 mW. That does not
pay for the timing risk.

With the memory gates alone the workload comes to about 165.3 mW, and with
the three register groups about 160.7 mW, against the goal of 180 mW
(estimates).

The plan against the measurement
--------------------------------

============================================= ===========================================
plan                                          measured
============================================= ===========================================
16 of 18 macros see every edge                16 at 100.00%, the staging pair at 31.50%
about 50 mW on memory clock pins              47.73 mW (sign-off), 47.71 mW (duty x 2.869)
logic, clock tree and leakage about 17 mW     19.08 mW in cells (0.53 mW of it leakage),
                                              21.90 mW with the macros' leakage and nets
tile buffer bank enabled in 10 to 15%         11.27 to 12.13%
each index macro enabled below 7%             glyph 0.24%, bar and short-bar 10.71%
memory clock gating saves about 40 mW         42.3 mW (estimate)
============================================= ===========================================

The split holds within a few milliwatts. The bar indexes are busier than the
plan read from the RTL and the glyph index is idler, so the total saving is
as planned.

Checks of the scripts
---------------------

Both scripts were seen to fail on bad input, with exit 1 in each case.
``power_breakdown.py`` was run on a folder without ``report.json``, on a
copy with one ``instances.tsv`` line cut, on a copy whose ``clocks.log``
lost its ``GROUP clock`` lines, and on a copy whose ``clock_power_mw`` was
raised by 1 mW::

    power_breakdown: FAIL: no file at build/power_baseline/report.json
    power_breakdown: FAIL: build/power_baseline/bad/power/instances.tsv:1000: unparsed line: FILLER_104_2412	FILLERxp5_ASAP7_75t_R	0.0	0.0	0.0	broken
    power_breakdown: FAIL: build/power_baseline/bad/power/clocks.log has no GROUP clock line
    power_breakdown: FAIL: build/power_baseline/bad: clock_power_mw adds up to 5.2519 mW against sign-off's 6.2519 mW, so the groups are not sign-off's

``memory_duty.py --log`` failed on a log without one macro's line, on a log
whose bench failed and on a garbled monitor line::

    memory_duty: FAIL: 17 memories, 11 gates and 3 register groups reported, expected 18, 11 and 3
    memory_duty: FAIL: the bench did not pass, see build/power_baseline/bad/duty_fail.log
    memory_duty: FAIL: unparsed monitor line: DUTY gate u_clock_reset.u_divider_gate cycles 104529 edge 52264

For revision 3, ``make power-breakdown POWER_DIR=NEW POWER_BEFORE=OLD``
prints the figures by kind and group, the clock tree and each macro before
and after, and ``make memory-duty DUTY_RTL_FILES=LIST`` measures another
RTL.

Not checked
-----------

- Only the power group of sign-off ran, so the run is no sign-off.
- Glitch power is left out, as sign-off notes.
- The macro figures rest on the typical-only SRAM model and the stated
  power, so they and every saving above are estimates.
- The gate costs come from the kit's tables for an unplaced cell with an
  assumed enable rate. The gates' enable logic and wiring are not counted.
- The load shares of ``touched``, the coders' groups and ``row_q`` were not
  measured, so their savings are upper bounds.
- The duty was measured on the RTL, while sign-off's activity comes from the
  final netlist. Both give the same macro clock power within 0.02 mW.
