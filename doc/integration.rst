Himachal-CCE integration
========================

``cce_slice`` is a hard block of the chip, one for each remote session. It
takes tiles of BGRX pixels on a 32-bit AXI4-Stream at the core clock and sends
ClearCodec messages on a 64-bit AXI4-Stream, and an AXI4-Lite port on a
forwarded clock gives configuration and status. What you see at the ports and
registers is specified in the interface specification (Himachal-CCE
interface). This guide covers what you need to place, clock, power, time and
test the block in the chip.

The chip integrates the ECO design: the frozen layout with the late kit
update taken by ECO (banned cells replaced, wire capacitance raised by 10% on
M1 to M5 and by 6% on M6 and M7) and the register port held while the core
is in reset (section Resets). Outline, pins, macros, power grid and scan
chains are those of the frozen layout. A second speed grade of 1,188 MHz fits
the same slot, and section 1,188 MHz grade tells what differs in it.
Revision 3, a low-power spin that replaces revision 2 at the next all-layer
tape-out, fits the slot too (section Revision 3). The compact design is
revision 3 in the smaller slot of the chip's next floorplan, with an outline,
pins and feed points of its own (section Compact outline). The figures below are those of the
routed frozen layout (RTL and layout scripts of commit ``7acce15``, unchanged
since) and of its ECO (``make eco``), each row naming the command or run
that gave it. Sign-off figures come from the whole runs recorded in
``runs/signoff.csv`` (``runs/signoff_six.rst``). Every figure that goes
through an SRAM rests on the memories' typical-only timing view and is an
estimate.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner of the die.

==================== ==================================== ====================
figure               value                                source
==================== ==================================== ====================
die                  292.302 x 196.290 um                 hand-off abstract
core                 287.982 x 191.970 um, 2.16 um margin floorplan log
routing              signals on M1 to M7, supply on M8    abstract check
                     and M9
==================== ==================================== ====================

Every signal pin is on the die edge. Horizontal pins (west and east edges)
are on M4 and vertical pins (south edge) are on M5. No pin is on the north
edge. Positions are the pin centres along the edge, from the south on the
west and east edges and from the west on the south edge.

======================================= ====== ===== ======================
pins                                    edge   layer position (um)
======================================= ====== ===== ======================
``s_axis_pix_*`` (pixel input)          west   M4    0.8 to 195.5
``m_axis_enc_*`` (encoded stream)       east   M4    44.8 to 52.0
``core_rst_n``, ``core_clk``,           south  M5    7.8 to 8.0
``axil_aresetn``
``axil_aclk``, ``s_axil_*`` (register   south  M5    8.1 to 59.8
port)
``scan_mode``, ``scan_en``,             south  M5    60.0 to 146.0
``scan_in[7:0]``, ``scan_out[7:0]``
``VDD``, ``VSS``                        top    M9    straps over the core
======================================= ====== ===== ======================

The stream pins on the east edge stay below the output staging memories. The
exact pin shapes are in the LEF abstract.

Clocks
------

``core_clk`` (1,066.5 MHz, 937.6 ps) enters on the south edge 7.9 um from the
southwest corner, where the chip's clock spine ends. Keep its driver and wire
short, because the block's clock tree starts at the pin and its insertion
delay was balanced from there.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - design
     - SS
     - TT
     - FF
     - source
   * - ``core_clk`` insertion at its sinks (registers and memories)
     - ECO
     - 284.5 to 317.3
     - 221.9 to 245.7
     - 186.6 to 211.0
     - ``make eco-check-route``
   * -
     - frozen
     - 278.7 to 311.1
     - 216.7 to 241.2
     - 182.8 to 207.3
     - ``make check-route``
   * - ``core_clk`` skew
     - ECO
     - 32.8
     - 23.8
     - 24.4
     - ``make eco-check-route``
   * -
     - frozen
     - 32.5
     - 24.5
     - 24.4
     - ``make check-route``
   * - mean ``core_clk`` arrival at the registers
     - ECO
     - 269.9
     - 210.4
     - 179.2
     - corner logs of ``make handoff``
   * -
     - frozen
     - 264.9
     - 206.6
     - 176.0
     - corner logs of ``make handoff HANDOFF_DESIGN=frozen``
   * - ``axil_aclk`` rising at its pin, early to late
     - ECO
     - 305.2 to 351.7
     - 232.4 to 266.5
     - 193.4 to 221.1
     - corner logs of ``make handoff``
   * -
     - frozen
     - 299.8 to 345.7
     - 228.4 to 262.0
     - 190.0 to 217.4
     - corner logs of ``make handoff HANDOFF_DESIGN=frozen``

The ECO's clock tree is the frozen one. Its arrivals are 3 to 6 ps later
because the updated rules put more capacitance on the same wires.
The arrivals count from an ideal edge at the ``core_clk`` pin with 5% OCV, and
without a driving cell on that pin.

``axil_aclk`` is the block's register port clock, which the block forwards to
you. It comes from a clock gate that passes every second ``core_clk`` pulse,
so it runs at 533.25 MHz (1,875.2 ps), rises with every second rising edge of
``core_clk`` and stays high for that pulse (468.8 ps). Its pin is on the south
edge 35.9 um from the southwest corner. The AXI4-Lite master must run on
``axil_aclk`` as it arrives at the pin, because the register port budgets
count from that pin. In scan shift mode the gate is held open and
``axil_aclk`` follows every ``core_clk`` pulse.

Resets
------

``core_rst_n`` resets the core and ``axil_aresetn`` the register port. Both
are asserted asynchronously and released through synchronizers inside the
block, so you can drive them from any clock. Each reset must be held for at
least the minimum length that the interface specification gives in section
Resets: 8 ``core_clk`` cycles for ``core_rst_n`` alone, 16 for
``axil_aresetn`` alone or both together. The first reset after power-up
follows a sequence: hold both pins low together for 20 ``core_clk`` cycles,
release ``core_rst_n`` first, and hold ``axil_aresetn`` low for at least 19
more ``core_clk`` cycles. The divider's toggle has no reset and is cleared
when the core reset's release has passed its synchronizer, so ``axil_aclk``
has a known phase from then on, and the register port and its master see at
least eight ``axil_aclk`` edges of known phase in their reset. Later resets
may release both pins together. The section also tells what each reset alone
clears, and that the register port keeps running on ``axil_aclk`` while
``axil_aresetn`` is low.

While ``core_rst_n`` is low, and until its release has passed the
synchronizer, ``awready``, ``wready`` and ``arready`` are 0 and a write whose
address and data the port holds waits, so the register port's master sees
each transfer taken once, after the reset. ``axil_aclk`` runs on for up to
four ``core_clk`` cycles after the fall, and your master must not take the
ready outputs as 1 in those edges. The frozen layout takes transfers in
those edges and is not the design that the chip integrates (section Known
limits and open items).

In functional mode the reset pins reach registers only inside the clock and
reset unit: the clear pins of both stages of the two reset synchronizers, and
the first stages of the two plain synchronizers that tell the divider about
each reset. Those paths are bounded at 1,875.2 ps (two ``core_clk`` periods)
and not checked for hold. The core reset's release reaches the three ready
outputs with one ``axil_clk`` period (two ``core_clk`` periods), because the
divider passes no ``axil_aclk`` edge in the two ``core_clk`` cycles after that
release. The functional constraints of every design but the frozen layout
carry it as a multicycle path (``constraints/core_reset_port.sdc``), and the
hand-off constraints keep it.

Port budgets
------------

The block was closed against these delays outside it, in the functional mode
(``func``). An input delay is the time from the clock to the data at the
block's pin, and an output delay the time from the block's pin to the capture
register outside, including its setup.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - max (ps)
     - min (ps)
   * - ``s_axis_pix_*`` inputs, ``s_axis_pix_tready`` output
     - ``core_clk``
     - 420
     - 0
   * - ``m_axis_enc_*`` outputs, ``m_axis_enc_tready`` input
     - ``core_clk``
     - 375
     - 0
   * - ``s_axil_*`` inputs and outputs
     - ``axil_aclk``
     - 940
     - 0
   * - ``core_rst_n``
     - ``core_clk``
     - 468.8
     - 0
   * - ``axil_aresetn``
     - ``axil_aclk``
     - 937.6
     - 0
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 468.8
     - 0

Budgets against ``core_clk`` count from the mean clock arrival at the block's
registers, which the table of the section Clocks gives for each corner. You
therefore see the whole budget at the pin whatever the block's insertion
delay is. Budgets against ``axil_aclk`` count from that clock at its pin.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output has a 5 fF
load. The constraints are in ``constraints/cce_slice.func.sdc`` and
``constraints/cce_slice.shift.sdc``. In scan shift mode (``shift``, 10 ns)
every port has 4,000 ps each way against the same references.

The block's own constraints use 30 ps setup and 8 ps hold uncertainty on
every clock, 5% OCV on cells and nets, and 10% on the memories, which have a
typical view only.

Power grid
----------

The block has M1 rails and straps on M5 to M7 under a mesh of M8 and M9
straps over the whole core. The M8 and M9 straps are 1.6 um wide and each
rail repeats every 10 um, with VDD and VSS 5 um apart. The M9 straps run north
to south from y = 2.151 to 194.139 um and are the block's supply pins.

The block was analysed with the chip grid feeding its M9 straps at points
about 30 um apart on each rail, and your grid must provide exactly these
points (layer M9, x and y in um).

.. list-table::
   :header-rows: 1

   * - rail
     - points
     - positions
     - source
   * - VDD
     - 77
     - x = 12.16 + 30 k (k = 0 to 8), 272.16 and 282.16, each at
       y = 9.651 + 30 k (k = 0 to 6)
     - floorplan log of ``make floorplan``
   * - VSS
     - 66
     - x = 7.16 + 30 k (k = 0 to 8), 267.16 and 287.16, each at
       y = 24.651 + 30 k (k = 0 to 5)
     - same

The points of each rail sit on every third strap, with two closer columns at
the east end of the core. The floorplan writes the full list to
``floorplan/power_sources.toml`` in the run's build folder, and the sign-off
configuration holds a copy.

The specification's limit for the block is 3% static IR drop on each rail at
SS, measured from these points, with 8 mW for each 256x128 memory and 5 mW for
each 256x64. The block's own drop adds to the drop of the chip's grid up to
the feed points, so the chip's budget must hold both. The block uses this
share of the supply:

========== ============= ============= ==========================================
rail       frozen        ECO           source
========== ============= ============= ==========================================
VDD        1.64%         1.64%         sign-off ``ir``: the whole run recorded in
VSS        1.64%         1.64%         ``runs/signoff.csv`` for the frozen layout,
                                       ``--only ir`` for the ECO
========== ============= ============= ==========================================

The drop rests on the stated memory power and is an estimate.

Scan and test mode
------------------

In functional operation you must hold ``scan_mode`` and ``scan_en`` at 0. With
``scan_mode`` at 1 the reset synchronizers are bypassed, so each domain's
reset follows its pin, and the divider gate is held open. With ``scan_en`` at
1 as well, every clock gate is open and the chains shift at up to 100 MHz on
``core_clk``. The interface specification describes test mode in section Test
mode.

============ ======================== ======== ======== =============================
chain        ports                    flops    lockups  ``scan_out`` against
                                                        ``scan_in``
============ ======================== ======== ======== =============================
0            scan_in[0], scan_out[0]  1,734    1        same
1, 3, 4, 6   scan_in[n], scan_out[n]  1,734    0        same
2, 5, 7      scan_in[n], scan_out[n]  1,735    0        inverted
============ ======================== ======== ======== =============================

The chains are stitched by placement in order of location. The scan flops
have only an inverted output, so the bit at each position is inverted
against ``scan_in`` when its parity in the chain list is 1. The lockup latch
(``scan_lockup_0_0``) sits where chain 0 passes from ``core_clk`` registers
to ``axil_clk`` registers, and it is open while its launching clock is low.
The chain list of the hand-off gives each chain's instances in order from
``scan_in``, with their kind, clock, edge and parity. These figures are from
the chain list that placement writes (``make place``), which the ECO keeps:
it swaps no flop and restitches no chain, and ``make eco-scan-shift`` shifts
through every chain of the ECO netlist.

SRAM models
-----------

The 18 memories (16 ``fakeram_256x128`` and 2 ``fakeram_256x64``) have one
typical timing view, which serves every corner with a 10% derate. Every path
into or out of a memory, the slack that follows from it and the block's power
are therefore estimates, and the timing models carry that estimate into your
timing.

Hand-off views
--------------

``make handoff`` writes the views of the ECO design, the block after the kit
update, into ``build/handoff/eco``. ``make handoff HANDOFF_DESIGN=frozen``
writes those of the frozen design into ``build/handoff/frozen``, and ``make
handoff HANDOFF_DESIGN=1188`` those of the 1,188 MHz grade into
``build/handoff/1188``. The target
reads the routed database, the GDS and the final netlist of the run
(``HANDOFF_DATABASE``, ``HANDOFF_GDS`` and ``HANDOFF_NETLIST``), the scan chain
list of placement (``HANDOFF_CHAINS``) and the extraction rules
(``HANDOFF_RCX_RULES``: the kit's rules for the frozen design and the updated
rules of ``build/kit`` for the ECO and the grade). Each can be set on the
command line. The target builds its design first (``make eco``, ``make gds``
for the frozen design or ``make grade``), whose stages rerun only when their
inputs changed. The views
themselves took about a minute on four jobs with one thread each (52 s for
the frozen design, its layout already built).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size (ECO)
     - check
   * - GDS
     - ``cce_slice.gds``
     - 129 MB
     - copy of the run's
   * - final netlist
     - ``cce_slice.v``
     - 16.3 MB
     - read with each corner's parasitics
   * - routed database
     - ``cce_slice.odb``
     - 209 MB
     - copy of the run's
   * - LEF abstract
     - ``cce_slice.lef``
     - 48 kB
     - read back and compared with the layout's ports
   * - timing models
     - ``cce_slice_SS.lib``, ``cce_slice_TT.lib``, ``cce_slice_FF.lib``
     - 0.68 to 0.69 MB
     - read back in a top, output arrivals compared with the flat layout
   * - parasitics
     - ``cce_slice_SS.spef``, ``cce_slice_TT.spef``, ``cce_slice_FF.spef``
     - 129 MB each
     - read on the netlist, every loaded driver annotated
   * - constraints
     - ``cce_slice.func.sdc``, ``cce_slice.shift.sdc``
     - 113 kB, 112 kB
     - read back, every port's slack and the slack from the reset pins at
       every register they reach equal to the source constraints'
   * - scan chains
     - ``cce_slice.scan_chains.txt``
     - 1.0 MB
     - traced in the layout and compared with placement's list

The abstract blocks M1 to M8 over the whole die and leaves M9 open, where
the only shapes are the supply pins. The timing models are written from the
functional constraints, one session for each corner with that corner's
parasitics, and without the driving cells of the constraints, so you add
your own drivers at the chip. They describe the block with the core
released: the core reset's synchronizer output is held at 1 while they are
written, because the model writer keeps one arc from ``core_clk`` to each
output and would keep the release's arc to ``awready``, ``wready`` and
``arready`` (about 150 ps earlier at SS) in place of the register port's
own. Time the release's paths to those outputs and to ``s_axis_pix_tready``
flat, with the hand-off constraints, which keep their multicycle paths. The models' arcs carry no OCV derate, so your
derates apply to them, and they give the block's clock insertion delay as a
clock tree path of ``core_clk``, which counts only where your clock is
propagated. The parasitics of the three corners hold the
same wires, because the kit has one set of extraction rules; the ECO's are
extracted with the updated rules, the frozen design's with the kit's. The constraints
of each mode are written from the constraints on the routed layout, with
every value resolved. Port delays against ``core_clk`` name with
``-reference_pin`` the register clock pin whose arrival stays nearest the
mean at every corner. The bound on the reset pins names only the register
pins that they reach (six in functional mode), found from the pins' fanout in
the session, so the functional file is about as small as the shift one
(``runs/handoff_compact.rst``).

1,188 MHz grade
---------------

The grade runs ``core_clk`` at 1,188.0 MHz (841.75 ps), so ``axil_aclk`` runs
at 594.0 MHz (1,683.5 ps), for a head with the 594 MHz pixel clock of the
CTA-861 television timing. It is the ECO's RTL, the released RTL with the
register port's hold, laid out again on the updated kit (``make grade``), and it fits the released slot exactly: the die, the
core, every pin's shape, layer and place, every macro's place and
orientation, the M8 and M9 straps and the feed points are those of the ECO
design (sign-off ``frozen`` against the ECO's routed layout, and ``make
grade-compare-macros``). Its own cells, clock tree, routing and scan chains
differ, so use its own views. Everything else in this guide holds for the
grade, apart from the figures below.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
     - source
   * - ``core_clk`` insertion at its sinks, latest
     - 328.1
     - 258.4
     - 221.2
     - ``make grade-check-route``
   * - ``core_clk`` skew
     - 46.3
     - 37.3
     - 32.9
     - ``make grade-check-route``
   * - ``axil_clk`` insertion and skew
     - 302.9, 2.1
     - 237.2, 2.0
     - 202.7, 1.9
     - ``make grade-check-route``
   * - mean ``core_clk`` arrival at the registers
     - 267.6
     - 209.6
     - 179.1
     - corner logs of ``make handoff HANDOFF_DESIGN=1188``
   * - ``axil_aclk`` rising at its pin, early to late
     - 299.7 to 345.7
     - 232.4 to 266.8
     - 196.3 to 224.7
     - corner logs of ``make handoff HANDOFF_DESIGN=1188``

The port budgets that are fixed times stay as released, and those that
follow the period shrink with it:

========================================== ============= ==========
ports                                      reference     max (ps)
========================================== ============= ==========
``s_axis_pix_*``, ``s_axis_pix_tready``    ``core_clk``  420
``m_axis_enc_*``, ``m_axis_enc_tready``    ``core_clk``  375
``s_axil_*``                               ``axil_aclk`` 940
``core_rst_n``, test ports                 ``core_clk``  420.9
``axil_aresetn``                           ``axil_aclk`` 841.75
========================================== ============= ==========

Every minimum is 0, and the reset pins' paths to the synchronizers are
bounded at 1,683.5 ps. The constraints are
``constraints/cce_slice_1188.func.sdc`` and, for scan shift, the released
``constraints/cce_slice.shift.sdc``. The reset sequences of section Resets
count in ``core_clk`` cycles and hold as they are.

The grade's static IR drop at SS, fed at the released points with the
stated memory power, is 2.10% (13.2 mV) on VDD and 2.39% (15.1 mV) on VSS
against the limit of 3% (sign-off ``ir`` of the grade's whole run recorded
in ``runs/signoff.csv``, ``runs/port_reset.rst``). It is an estimate, as for
the released designs. Its power at SS on the bench's workload is 216.2 mW
against 207.1 mW for the frozen design at 1,066.5 MHz.

``make handoff HANDOFF_DESIGN=1188`` writes and checks the same views as for
the ECO into ``build/handoff/1188`` in about 131 s beside two whole
sign-offs (functional constraints 115 kB). Its scan chains have the released lengths and ports, with the
grade's own order of instances, so read them from its chain list.

Spare cells and revision 2
--------------------------

The tape-out database of the ECO design carries spare cells, so that a later
fix can be made in the metal masks alone. The spare base (``make spare``,
``signoff/cce_slice_spare.toml``) is the ECO design with 64 clusters of
spare cells added. Every released instance keeps its master, place and
orientation, and the outline, pins, macros, grid and feed points are the
ECO's (sign-off ``frozen`` keeps the placement, and ``make
spare-compare-macros`` the macros). Use its views in place of the ECO's if
your chip takes the spare base.

Each cluster holds 16 cells, named ``spare_cNN_<kind>`` with ``NN`` from 00
to 63: ``INVx1``, ``INVx2``, ``HB1xp67``, ``BUFx2``, ``NAND2xp5``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``
and ``XNOR2xp5`` in LVT, two ``SDFHx1`` scan flops of the design's RVT,
a ``TIELOx1`` and a ``TIEHIx1``. A column of four clusters runs down each of
the four macro channels, and a grid covers the input and output zones, the
centre and the north and south strips (``doc/plan.rst`` section Spare
cells, with the table of zones). Each cell's place is in
``build/cce_slice_spare/route/spares.tsv``.

.. image:: layout_spare.png
   :width: 100%

The picture (``make doc/layout_spare.png``, from the routed spare base)
rings each cluster's logic cells in magenta, marks in orange the flops and
TIELOs that stand more than 10 um from their cluster's logic, and marks the
chain-link hold buffers in cyan. The 64 clusters stand in the channels, the
zones and the strips. The orange marks are the flop pairs and TIELOs of the
far clusters, which stand beside their clock leaves (DR-38): 100 cells of 34
clusters. DR-38 counts 35 clusters that lie more than 15 um from an
ungated leaf, and the picture counts cells by their distance from their
own cluster's logic instead.

- A spare is free while every input is on its cluster's tie net
  (``spare_cNN_lo``, or ``spare_cNN_hi`` in the clusters whose flops stand
  apart), and its output is open.
- The spare flops are clocked from ungated ``core_clk`` leaves, never from a
  leaf behind a unit's clock gate, so a register made of them sees every
  core edge. They are stitched into the eight scan chains by location
  (``scan_chains.txt`` of the spare base; the chain count stays eight), with
  ``D`` low and ``SE`` on the scan enable net of a neighbouring flop. 65
  buffers (``spare_hold_N``) pad the new chain links for hold.
- A metal-only change wires free spares into the logic and reroutes only the
  nets that it touches. It adds, removes, moves and resizes no cell, fill
  included, and its signal wires stay on M1 to M7. ``eco/rev2.tcl`` is such a
  change: each gate takes the nearest free spare of a kind that serves it,
  a four-input gate with one pair tied serves as a two-input one, long nets
  are repeated with spare buffers, and the released signals that it reads
  are found by function in the spare base's netlist.

Revision 2 (``make rev2``, ``signoff/cce_slice_rev2.toml``) is the first
such change. It adds ``GLYPH_CONTROL`` at 0x01C, whose bit 0 (``GLYPH_OFF``)
turns glyph lookups off for the tiles that start after the write, and
``ID`` reads 0x4343_4502. Software tells the revisions apart by ``ID[7:0]``:
0x01 in revision 1, 0x02 in revision 2, which also answers OKAY at 0x01C
where revision 1 answers SLVERR. Ports, pins, outline, timing budgets and
clocks are those of the spare base, and its views come from ``make handoff
HANDOFF_DESIGN=rev2`` (``HANDOFF_DESIGN=spare`` for the spare base).

================================ ================= =================== ==========================
figure                           spare base        revision 2          source
================================ ================= =================== ==========================
setup slack at SS, ``func``      +38.2 ps          +38.2 ps            sign-off ``slack``
hold slack at FF                 +10.4 ps          +10.3 ps            sign-off ``slack``
``core_clk`` insertion, skew, SS 318.2 ps, 33.6 ps 320.4 ps, 34.2 ps   ``scripts/clock_report.tcl``
clock slew at TT                 49.4 ps           49.9 ps             sign-off ``clocks``
IR drop at SS (estimate)         1.72%             1.67%               sign-off ``ir``
power at SS (estimate)           207.8 mW          204.7 mW            sign-off ``power``
placed cells                     87,031            87,031              sign-off ``placement``
================================ ================= =================== ==========================

The figures come from the runs with the register port's hold, recorded in
``runs/signoff.csv`` (``runs/port_reset.rst``); both give ``SIGNOFF
PASS``. The spare flops and TIELO of
the east clusters miss the 25 um reach (up to 80.7 um, DR-38 of
``doc/design_review.rst``), an open item of release 1.2: a change there
that needs a register takes a spare flop up to 81 um away. Revision 2's
power is that of the glyph workload's half with ``GLYPH_OFF`` at 0.

Revision 3
----------

Revision 3 (``make rev3``, ``signoff/cce_slice_rev3.toml``) replaces
revision 2 at the next all-layer tape-out. It has revision 2's registers
and behaviour, and every encoded-stream beat and register-port response
comes on the same cycle as in revision 2, except that ``ID`` reads
0x4343_4503 (``ID[7:0]`` = 0x03). It gates the clock of each of the 18
memories and of three register groups, so the slice draws less power, and
its spare cells are placed with the design. Nothing changes at the pins or
the outline: ports, pin shapes, pin order, die, macro places, the M8 and M9
grid and its feed points are the released ECO's, and the port budgets are
the released ones.

What you take from revision 3 in place of revision 2:

- The hand-off views of ``make handoff HANDOFF_DESIGN=rev3``, in
  ``build/handoff/rev3``. The layout is placed and routed anew, so its
  timing models, parasitics and clock arrival are its own.
- Its scan chain list. The eight chains keep their ports and count, but
  their content and order follow the new placement (1,750 or 1,751 flops,
  the 128 spare flops included, one lockup latch in chain 0), so your test
  program must be built from revision 3's ``cce_slice.scan_chains.txt``.
  Every clock gate, the 21 new ones included, is open while ``scan_en`` is
  high.
- A lower power figure for the chip's budget: 159.4 mW at SS in the
  workload, against 207.6 mW for the ECO (estimate, since the memories have
  a typical-only view; ``runs/port_reset.rst``).

================================ ================= =================== ==========================
figure                           ECO               revision 3          source
================================ ================= =================== ==========================
setup slack at SS, ``func``      +38.3 ps          +59.2 ps            sign-off ``slack``
hold slack at FF                 +10.7 ps          +18.5 ps            sign-off ``slack``
``core_clk`` latest arrival, SS  317.3 ps          317.3 ps            ``scripts/clock_report.tcl``
``core_clk`` skew, SS            32.8 ps           46.3 ps             ``scripts/clock_report.tcl``
clock slew at TT                 34.8 ps           36.6 ps             sign-off ``clocks``
IR drop at SS (estimate)         1.64%             1.45%               sign-off ``ir``
power at SS (estimate)           207.6 mW          159.4 mW            sign-off ``power``
placed cells                     85,943            83,963              sign-off ``placement``
================================ ================= =================== ==========================

The figures of both designs come from their runs with the register port's
hold (``runs/port_reset.rst``).
Its spare cells are the spare base's 64 clusters of 16 kinds on the same
grid, named ``spare_cNN_<kind>`` as there, with every kind within 25 um of
every placed cell (22.7 um at most). The spare flops are ordinary sinks of
ungated ``core_clk``, with ``D`` on their cluster's TIELO, so a metal-only
change can use them as in the spare base, and the spare base's far clusters
(DR-38) do not arise.

Compact outline
---------------

The compact design (``make compact``, ``signoff/cce_slice_compact.toml``)
is revision 3 in the smaller slot of the chip's next floorplan. Its function
is revision 3's, RTL and testbench byte for byte, and ``ID`` reads
0x4343_4503, so your software and the chip's tests of revision 3 apply
unchanged. The port budgets are the released ones. What changes for you is
the outline, the pins' positions and the feed points.

============================ ====================================================
figure                       compact design
============================ ====================================================
die                          270.00 x 181.44 um (48,988.8 um2, against 57,376.0)
core                         265.68 x 177.12 um, 2.16 um inside the die
pins                         released edges, order, layers and shapes
feed points                  60 VDD and 60 VSS on the M9 straps, 30 um apart
============================ ====================================================

Take the abstract and pin map from the views of ``make handoff
HANDOFF_DESIGN=compact`` (``build/handoff/compact/cce_slice.lef``), since
every pin moved. Each pin keeps its released edge and its place in the
order along that edge, and its position follows the new edge length on the
pin layer's tracks:

========== ====== ============================== =============================
edge       pins   from, to (um)                  interface
========== ====== ============================== =============================
west       71     0.732 to 180.684               pixel input
east       75     39.324 to 46.428               encoded stream, below the
                                                 staging memories
south      128    7.212 to 134.892               ``core_clk`` and the resets
                                                 within 8 um, the register port
                                                 within 55.4 um, then scan
========== ====== ============================== =============================

The M8 and M9 mesh keeps the released widths and pitches. Your grid must
feed the block's M9 straps at the points that ``signoff/cce_slice_compact.toml``
lists under ``[power]``, every third strap of each rail at 30 um, VDD and
VSS offset by 15 um, as released over the smaller outline.

================================ =================== =================== ==========================
figure                           revision 3          compact design      source
================================ =================== =================== ==========================
setup slack at SS, ``func``      +59.2 ps            +49.5 ps            sign-off ``slack``
hold slack at FF                 +18.5 ps            +17.9 ps            sign-off ``slack``
``core_clk`` latest arrival, SS  317.3 ps            328.7 ps            ``scripts/clock_report.tcl``
``core_clk`` skew, SS            46.3 ps             35.2 ps             ``scripts/clock_report.tcl``
clock slew at TT                 36.6 ps             34.9 ps             sign-off ``clocks``
IR drop at SS (estimate)         1.45%               1.60%               sign-off ``ir``
power at SS (estimate)           159.4 mW            159.2 mW            sign-off ``power``
placed cells                     83,963              84,779              sign-off ``placement``
================================ =================== =================== ==========================

The figures of both designs come from their runs with the register port's
hold (``runs/port_reset.rst``). The clock tree is its own and arrives about
11 ps later at SS, so balance the chip's tree to the compact views' arrival,
not revision 3's. The scan
chains keep their ports and count (eight chains, 128 spare flops, one
lockup latch in chain 0), but their content and order follow the new
placement, so build the test program from the compact design's
``cce_slice.scan_chains.txt``. Outside test mode the compact design's scan outputs
read 0, as the RTL states: an AND with ``scan_mode`` holds each one. In the
released layouts and revision 3 they show the last register of their chain,
which is unknown after reset until a tile passes, so do not tie chip logic
to those pins in function mode. The four-state check of the routed netlists
(``runs/four_state_netlist.rst``) finds ``scan_out[7:1]`` unknown after reset
in the frozen layout, the ECO, the 1,188 MHz grade, the spare base and
revision 2, and ``scan_out[6:1]`` in revision 3. The other scan outputs and
every other port are known there. The spare cells are the same 64 clusters of
16 kinds, named as in revision 3, every kind within 22.7 um of every placed
cell.

Wide index memories
-------------------

The wide index memory derivative (``make mem256``,
``signoff/cce_slice_mem256.toml``) is revision 3 with the bar and short-bar
indexes on the kit's 256x256 macro, in the compact design's slot. Its
function is revision 3's, cycle for cycle at every port, and ``ID`` reads
0x4343_4503, so your software and the chip's tests of revision 3 apply
unchanged. Its LEF outline, pin map and feed points are the compact
design's, so it drops into the compact slot as built. What changes for you
is the list of memories, their clock pins and the timing views.

======================================= ========================= =========================
memory                                  compact design            derivative
======================================= ========================= =========================
``fakeram_256x128``                     16                        12 (tile buffers 8,
                                                                  glyph index 4)
``fakeram7_256x256``                    none                      2 (bar index, short-bar
                                                                  index)
``fakeram_256x64``                      2                         2 (staging)
macro clock pins, each behind its own   18                        16
``ICGx8DC``
======================================= ========================= =========================

Take the memory instances for the chip's memory test and repair lists from
the derivative's netlist: ``u_bar_index.u_bar_sram.u_macro`` and
``u_bar_index.u_short_sram.u_macro`` replace the four macros of
``u_bar_index.g_bar_bank`` and ``g_short_bank``. The 256x256 macro has no
write mask, and each of its words holds one whole set of its index.

================================ =================== =================== ==========================
figure                           compact design      derivative          source
================================ =================== =================== ==========================
setup slack at SS, ``func``      +49.5 ps            +40.7 ps            sign-off ``slack``
hold slack at FF                 +17.9 ps            +18.3 ps            sign-off ``slack``
``core_clk`` latest arrival, SS  328.7 ps            334.3 ps            ``scripts/clock_report.tcl``
``core_clk`` skew, SS            35.2 ps             55.7 ps             ``scripts/clock_report.tcl``
clock slew at TT                 34.9 ps             37.4 ps             sign-off ``clocks``
IR drop at SS (estimate)         1.60%               1.63%               sign-off ``ir``
power at SS (estimate)           159.2 mW            157.9 mW            sign-off ``power``
================================ =================== =================== ==========================

The figures of both designs come from their runs with the register port's
hold (``runs/port_reset.rst``). The power figure keeps the stated macro
power of 16 mW for each 256x256 macro, what the two 256x128 macros that it
replaces carry, so the saving of about 1 mW shown is only what the macros'
Liberty view and the logic give. Balance the chip's tree to the
derivative's own views, since its tree is its own. The scan chains keep
their ports and count, and their content follows the derivative's
placement, so build the test program from its ``cce_slice.scan_chains.txt``
(``make handoff HANDOFF_DESIGN=mem256``). Its scan outputs read 0 outside
test mode, as in the compact design.

Known limits and open items
---------------------------

- The frozen layout's register port takes transfers in the core cycles
  after ``core_rst_n`` falls, and so fails the bench's core reset rule. Its
  RTL and scripts stay as released, and it is not signed off. Every other
  design holds the port.
- Hold at FF has thin margins: +10.0 ps in the frozen layout and +10.7 ps
  after the ECO (sign-off ``slack``). The worst path runs between two
  registers of a bar engine, into a scan data pin. Flat timing at the top
  can read a few ps less hold inside a block than the block alone, so time
  hold at FF flat once the chip is routed.
- The timing models leave out the bound on the reset pins, because the model
  writer drops exceptions with ``-to``. The reset inputs therefore carry
  one-cycle setup and hold checks at the chip, which is tighter than the
  block needs.
- ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant 0, as the interface
  specification defines them, and have no timing arc in the models.
- The timing models cover the functional mode only. Time scan shift with the
  netlist, the SPEF and ``cce_slice.shift.sdc``.
- The hand-off constraints name the six register pins that the reset pins
  reach through the arcs that the timer uses by default. If your timer
  follows the registers' clear arcs as data paths, the paths on from those
  pins are not bounded by the hand-off exceptions.
- In a four-state simulation that starts with both resets low, ``axil_aclk``
  is unknown until the core reset's release has passed its synchronizer,
  because the divider's toggle register has no reset. The power-up sequence
  of section Resets gives it a known phase before ``axil_aresetn`` is
  released; a chip simulation must follow it.
- The ECO repairs timing at SS and FF. TT is judged by sign-off alone.
- In the spare base, the spare flops and the TIELO of 35 east clusters stand
  beside an ungated clock leaf, so a cell of the southeast corner lies up to
  81 um from the nearest spare flop (DR-38). A fix there that needs a new
  register takes a longer route to it.
