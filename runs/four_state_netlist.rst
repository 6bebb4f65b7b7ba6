Four-state check of the gate netlists
=====================================

The compact design lays revision 3's RTL out in a new outline, so its
function checks stand on revision 3's, and the four-state check must also
hold on the netlists that its flow writes. ``scripts/four_state_netlist.py``
runs the RTL check of ``runs/four_state.rst`` on a gate netlist: the same
bench (``tb/cce_four_state_tb.sv``), the same power-up sequence and the same
verdict. The bench holds both resets low for 20 cycles from time 0, releases
``core_rst_n`` first and ``axil_aresetn`` 19 cycles later, waits 300 cycles and
then checks for 64 cycles that none of ``axil_aclk``, the stream handshakes,
``tlast``, ``tkeep``, the five register port handshakes and ``scan_out`` is
unknown, and that the divider toggle is known at the end.

How it runs
-----------

You give the script a netlist and a build folder. It reads the netlist where
its flow left it and then:

1. compares the netlist's ports with the bench's connections, which hold
   ``scan_mode``, ``scan_en`` and ``scan_in`` at 0 and the stream and register
   inputs idle, and fails on any port that the bench would leave open;
2. models every cell type from the slow corner's Liberty with
   ``liberty_cells`` and ``cell_model`` of ``scripts/scan_shift.py``;
3. takes the bench's own models instead where they exist, which are
   ``fakeram_256x128``, ``fakeram_256x64``, ``ICGx1_ASAP7_75t_L`` and
   ``AO22x1_ASAP7_75t_L`` from ``tb/models/`` and ``ICGx8DC_ASAP7_75t_L`` from
   revision 3's patched bench, and gives fillers, decaps and taps, which have
   no pins and no Liberty view, an empty module;
4. binds a small module named ``u_clock_reset`` into ``cce_slice``, whose
   ``divider_toggle`` is the inverted QN of the toggle flop, because the bench
   reads ``dut.u_clock_reset.divider_toggle`` and a flat netlist has no such
   scope;
5. runs ``scripts/four_state.sh`` unchanged, with ``RTL_FILES`` naming the
   netlist's file list, so a pass is exit 0 with ``FOUR STATE PASS`` as on
   the RTL.

No model gives a register a start value. Flops, latches and memory words start
unknown, and only the netlist's own resets make them known. A missing file, a
cell type without a model, a port mismatch or a run past 600 s fails.

================================ ==============================================
target                           netlists
================================ ==============================================
``compact-four-state``           ``build/cce_slice_compact/synth/cce_slice.v``
                                 and ``final/cce_slice.v``
``compact-four-state-planted``   copies of both with the toggle's clear cut,
                                 which must fail on the divider
``rev3-four-state-netlist``      ``build/cce_slice_rev3/final/cce_slice.v``
``eco-four-state-netlist``       ``build/cce_slice_eco/final/cce_slice.v``
``grade-four-state-netlist``     ``build/cce_slice_1188/final/cce_slice.v``
``spare-four-state-netlist``     ``build/cce_slice_spare/final/cce_slice.v``
``rev2-four-state-netlist``      ``build/cce_slice_rev2/final/cce_slice.v``
================================ ==============================================

The targets are in ``flow/four_state_netlist.mk`` and write to
``four_state_netlist/`` in each design's build folder. The netlists are not
prerequisites, so the check never starts a layout run. These runs were held to
four threads through ``SIMULATOR_OPTIONS``::

   make compact-four-state
   make compact-four-state-planted
   make rev3-four-state-netlist
   make eco-four-state-netlist
   make grade-four-state-netlist
   make spare-four-state-netlist
   make rev2-four-state-netlist

Results
-------

The compact netlists are those of run ``c4`` (``runs/compact_floorplan.rst``).

================================== =========== ======== ==========================
netlist                            instances   result   unknown in the 64 cycles
================================== =========== ======== ==========================
compact, synthesized               70,183      pass     none
compact, routed, run ``c3``        177,035     fail     ``scan_out[7:1]``, 64
compact, routed, run ``c4``        177,550     pass     none
revision 3, routed                 208,005     fail     ``scan_out[6:1]``, 64
ECO, routed                        207,914     fail     ``scan_out[7:1]``, 64
1,188 MHz grade, routed            208,815     fail     ``scan_out[7:1]``, 64
spare base, routed                 208,990     fail     ``scan_out[7:1]``, 64
revision 2, routed                 208,990     fail     ``scan_out[7:1]``, 64
compact, synthesized, toggle cut   70,183      fail     ``axil_aclk``, 64
compact, routed, toggle cut        177,550     fail     ``axil_aclk``, 64
================================== =========== ======== ==========================

The routed compact netlist of ``c3`` gave::

   cycle 0: scan_out is unknown (xxxxxxx0)
   cycle 1: scan_out is unknown (xxxxxxx0)
   four-state check: 64 unknown values
   four-state: FAIL (exit 1)

Every other output, the divider toggle and ``axil_aclk`` included, was known
in both compact netlists. A run takes about 5 s and 260 MB, of which the
Liberty models take 3 s and the simulation under a second.

The unknown ``scan_out``
------------------------

The RTL ties ``scan_out`` to 0, and synthesis keeps the tie. The scan stitch
after placement connects each ``scan_out`` to the last element of its chain,
so in function mode the port shows that register. In ``c3``, chains 1 to 7
ended in bar engine data registers without reset (``pixel``, ``short_sig``
and ``full`` of engines 2, 4 and 5), which stay unknown until a tile passes.
Chain 0 ended at ``u_axil_regs.aw_ready``, which is reset, so bit 0 was
known. In revision 3, chains 1 to 6 end in bar engine registers without
reset, and chains 0 and 7 in registers that are known after reset, chain 7
at a spare flop whose D is tied low. The released routed netlist
(``build/cce_slice/final/cce_slice.v``) also gives 7 unknown bits, so the
miss comes from the stitch and not from the compact outline.
``doc/interface.rst`` says only that ``scan_out`` is 0 until the chains are
stitched.

The compact placement (run ``c4``) therefore puts an ``AND2x2`` with
``scan_mode`` before each ``scan_out`` port buffer, so the port reads 0 in
function mode, as in the RTL, and passes the chain in test mode. The
floorplan check's chain trace follows such a gate, the scan shift passes
every chain, and sign-off's ``structure`` passes. The equivalence check
removes ``scan_out`` from both sides, so its result is unchanged. The
released designs' layouts stay as they are, so revision 3's and the
released routed netlists still fail the check on ``scan_out``.

The ECO, the 1,188 MHz grade, the spare base and revision 2 fail in the
same way. Each of them gives ``scan_out[7:1]`` unknown in all 64 cycles and
``scan_out[0]`` known (1), and every other output, the divider toggle and
``axil_aclk`` are known::

   cycle 0: scan_out is unknown (xxxxxxx1)
   cycle 1: scan_out is unknown (xxxxxxx1)
   four-state check: 64 unknown values
   four-state: FAIL (exit 1)

Chain 0 ends at a ``u_axil_regs.write_addr`` register, which loads the idle
address port after reset and so is known, and chains 1 to 7 end in bar
engine registers without reset (``pixel``,
``short_sig``, ``full`` and ``background``). The ECO keeps the frozen
chains. The spare base stitches its spare flops into them and keeps their
ends, and revision 2 keeps the spare base's chains. The grade's own stitch
ends chains 1 to 7 in engines 4 and 5. The ECO's netlist is that
of the released ECO route. The other three were built for this check with
``make grade``, ``make spare`` and ``make rev2`` on four cores, and their
route stages gave the recorded figures (grade setup +38.8 ps and hold +18.8
ps as in ``grade_a4``, spare base setup +10.7 ps and hold +10.8 ps). The
layouts were not changed.

Planted fault
-------------

``--cut-divider-clear`` writes a copy of the netlist in which the divider
toggle's D is joined to its own QN, which removes the clear at the core
reset's release as the RTL copy of ``runs/four_state.rst`` does. The toggle
then divides from an unknown phase and never becomes known. Both copies
fail::

   cycle 0: axil_aclk is unknown (0000000x)
   cycle 1: axil_aclk is unknown (0000000x)
   four-state check: the divider toggle or axil_aclk is unknown after the reset sequence
   four-state check: 65 unknown values
   compact-four-state-planted: synth rejected, as it must be (64 cycles of axil_aclk unknown)
   compact-four-state-planted: final rejected, as it must be (64 cycles of axil_aclk unknown)

The target passes only when each copy exits 1 with the bench's divider
line, so a crash, a pass or a failure on ``scan_out`` alone fails it.

What is not covered
-------------------

- The netlist runs without delays. The clock tree's buffers add only delta
  cycles, and timing is left to sign-off.
- An unknown clock counts as an edge in the simulator, so a register behind
  it still loads its reset value. In the planted copies the register port's
  handshakes stay known for that reason, and only ``axil_aclk`` and the toggle
  show the fault.
- The asynchronous clear and preset of the reset synchronizer flops
  (``DFFASRHQNx1``) take an unknown pin as inactive, as the RTL does. Their
  pins come from the reset ports, which are never unknown here.
- One power-up sequence with one seed. Random start states, scan mode and the
  other resets are not run here.
- The memories and clock gates are the bench's behavioural models, not the
  macros' or the Liberty statetable's.
