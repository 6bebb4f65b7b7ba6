First synthesis and cell count
==============================

The first synthesis of the full file list ran at the slow corner with the LVT,
RVT and SLVT libraries, the two fakeram views last, the functional
constraints and the register policy that keeps every register of the source.
It gave 101,455 cells and 14,926 registers, 19% over the plan's 82,000 cells
and close to the 110,000 synthesized cells that one ASAP7 level signs off on
this machine. The RTL was still being written, and the file list was
synthesized again once it had settled. That snapshot (RTL digest
``2794f0e6229a``, the first 12 digits of ``cat rtl/*.sv | sha256sum``) is the
one that every placement record uses.

=============================== =============== ===============
figure                          first synthesis 2794f0e6229a
=============================== =============== ===============
cells                           101,455         70,641
registers                       14,926          13,545
area, cells and macros (um2)    36,156.8        32,573.1
standard cell area (um2)        12,280.6        8,696.9
SLVT instances                  9,257 (9.1%)    4,664 (6.6%)
estimated miss of core_clk (ps) 56              111
run time (s)                    13              9
=============================== =============== ===============

The snapshot's 13,545 registers are 13,541 plain rising-edge flops and the
four synchronizer flops with an asynchronous clear, which have no scan twin.
Of the plain flops, the four synchronizer stages without a clear stay plain
at the floorplan, and the other 13,537 become scan flops. The netlist holds
the 11 instantiated clock gates (the divider and one for each engine and
coder), 16 ``fakeram_256x128`` and 2 ``fakeram_256x64``.

The flavours split 8,827 LVT, 57,132 RVT and 4,664 SLVT. Synthesis puts LVT
and SLVT on the paths that need them and RVT where the slack allows, since it
prices leakage. A trial with no price on leakage moved cells from LVT to SLVT
(14.6%) rather than from RVT to LVT, so the default stays.

Open points
-----------

The estimate misses the clock by 111 ps before any layout, on the engines'
wide enables and the register port's inputs, which fan out to 36 and more
loads unbuffered. Placement and its repair recover that (``place_first.rst``).

The first synthesis warned that ``u_subcodec_coder.emit_buffer`` was read
but had no driver, which the snapshot no longer shows. Both warn of reads that
can pass the end of an array (in the residual coder, the bar index, the
band emitter and the subcodec coder), where the netlist may take any value
that simulation shows as x. These are for the RTL.
