First whole sign-off run
========================

The first whole ``signoff run`` (both modes, every group) was made on the
routed layout of commit ``fddf48e``, the first one whose router left no
marker. It took 20 minutes on 8 threads and ended in ``SIGNOFF FAIL`` with
25 groups passed and four failed::

    FAIL  structure    5 of 7 items passed, 53 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], s_axil_rresp[0]
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], ...
    FAIL  crossings    2 of 3 items passed, 236 s
            fail reset/core_rst_n: axil_aresetn to u_axil_regs.ar_ready: stage 1 of 2 (u_axil_regs.ar_ready) must feed one flip-flop of its own clock and nothing else, ... and 760 more
    FAIL  ir           0 of 2 items passed, 903 s
            fail drop/VDD: 5.4205 % (at most 3), 34.1 mV at u_stream_packer.g_fifo_bank[0].u_sram.u_macro (278.36, 75.168)
            fail drop/VSS: 5.0452 % (at most 3), 31.8 mV at u_bar_index.g_short_bank[0].u_sram.u_macro (204.056, 54.864)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cce_slice: run once with --record, and commit it

Slack, clocks, electrical, DRC, LVS, routing, equivalence, the gate-level
runs, coverage and mutants passed.

Structure
---------

The two response bits and the twelve input bits are what the interface
specification defines: responses are OKAY or SLVERR, so bit 0 is always 0,
register addresses are word-aligned, and pixel bits [31:24] are ignored. They
are now listed under ``[[allow]]`` with that reason.

Reset crossing
--------------

The RTL selected each reset with ``scan_mode ? pin : release``. Synthesis
merged that select into the reset logic of the registers behind it and built
a redundant term straight from the pin (an ``AO222`` with the inverted
``core_rst_n`` on one input pair), which holding ``scan_mode`` at 0 does not
cut. So the raw reset reached 774 registers in function mode, and the
functional constraints had needed a bound from the reset pins to every
register's data pin. The select is now one kit cell (``AO22x1``) behind the
wrapper ``cce_reset_select``, whose pin term case analysis cuts. The netlist
lost 1,561 cells, the worst path is no longer the reset bypass, and the
bound now covers only the two plain synchronizers that feed the divider.

IR drop
-------

The drop hardly depended on the distance from a feed point (13.6 to 17.7 mV
at the cells nearest each point, 20 to 23 mV on average at every distance).
Re-solving the same grid with one group of layers at near-zero resistance
showed where it arose:

=========================== ===================== =====================
layers made near-ideal      average drop VDD (mV) worst drop VDD (mV)
=========================== ===================== =====================
none                        21.5                  34.1
M1 to M4 and their vias     21.6                  29.2
M5, M6 and their vias       21.0                  27.4
M7 and V6                   18.6                  27.6
M8 and M9                   2.8                   9.0
V7 to V9                    20.7 to 21.1          33.3 to 33.7
=========================== ===================== =====================

So most of the drop is the spreading of each feed point's current into a
1.6 um strap of a mesh with 30 um pitch (about 7.5 ohm a square in each
direction). M8 and M9 are now three times as dense, 1.6 um straps 10 um
apart, with the feed points still 30 um apart on each rail:

=========== ============ ============
rail        30 um mesh   10 um mesh
=========== ============ ============
VDD         5.42%        1.85%
VSS         5.05%        1.62%
=========== ============ ============

The 10 um figures come from ``signoff run --only
structure,crossings,grid,ir,drc,lvs`` on the routed layout of commit
``79de0bd``. They rest on the macros' stated power and on the typical-only
memory views, so they are estimates.
