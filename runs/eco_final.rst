ECO of the frozen layout
========================

The late kit update (``kit_update.rst``) taken by ``make eco`` on the routed
frozen layout of commit ``7acce15`` (RTL of ``ccc063a``). The RTL and layout
scripts are unchanged since then, and ``eco/eco.tcl`` since ``3086e79``. The development runs
and the choices behind the script are in ``eco_first.rst``. Figures below
come from a rebuild of that layout on 8 threads (``make handoff``, which
builds the flow and the ECO first), whose route reported the same setup
(+61.4 ps) and hold (+8.8 ps) as ``route_six_balanced`` and whose sign-off
slack equals that of the recorded runs in ``runs/signoff.csv`` to the
femtosecond. The flow took 5.5 minutes to the ECO's GDS.

What the ECO changed and how
----------------------------

From ``eco/eco.tcl``'s log and its ``eco_figures.txt``:

- 99 cells are banned (``kit_update.rst``). The frozen route holds 32,225 of
  their instances. 28,550 were resized in place to the narrowest allowed drive
  of the same function and flavour, and 3,675 AOI and OAI cells with an input
  group of three were rebuilt from 7,447 allowed cells (an ``AND3x1`` or
  ``OR3x1`` for each group of three, feeding the reduced function).
- The detailed placer then placed the new and grown cells with the 49,790
  cells whose master and place were unchanged locked. The placer reported one
  cell moved over 12 rows (3.6 um).
- On the updated global routes, setup repair at SS and FF in both modes
  (aiming 15 ps past zero, ``-few_cells -skip_remap``, no cell moves) found
  44 failing endpoints and resized 61 cells and swapped pins on 5;
  ``repair_design`` resized 9 cells for one slew miss. Hold repair found no
  miss and added 80 buffers to keep its 10 ps margin at 96 endpoints.
- The incremental global route and the detailed router rerouted what changed,
  the rows were refilled, and the frozen flow's final stage wrote the DEF,
  netlist and GDS.

Sign-off's ``frozen`` figures, from the recorded whole run of
``signoff/cce_slice_eco.toml`` (``signoff_six.rst``):

=================== =======
figure              count
=================== =======
cells added         7,527
cells removed       3,675
cells resized       28,600
cells moved         2,299
nets rerouted       26,599
=================== =======

Cells added are the rebuilt cells' 7,447 and the repair's 80 hold buffers.
Cells resized are the ban's 28,550 and 50 more from the repair, which
resized 70 cells in all. Ports, pin shapes, pin order and the outline are unchanged
(sign-off ``frozen``), and ``make eco-compare-macros`` found every macro in
its frozen place and orientation.

Slack before and after the RC change
------------------------------------

Worst slack in ps by sign-off's ``slack`` check, in three runs with their own
``--out``:

- frozen layout, kit RC: ``signoff run signoff/cce_slice.toml --only slack``;
- frozen layout, updated RC: ``signoff run signoff/cce_slice_eco.toml --only
  slack -D ECO_BUILD=build/cce_slice`` (the ECO configuration, whose corners
  carry the updated extraction rules, pointed at the frozen layout);
- ECO, updated RC: ``signoff run signoff/cce_slice_eco.toml --only slack``.

============================ ========= ========= ========= ====== ======
check                        frozen,   frozen,   ECO,      RC     ECO
                             kit RC    updated   updated   change change
============================ ========= ========= ========= ====== ======
setup ``func`` SS            +67.9     +53.1     +28.6     -14.7  -24.5
setup ``func`` TT            +221.7    +219.5    +204.4    -2.2   -15.2
setup ``func`` FF            +277.6    +275.1    +271.8    -2.5   -3.3
output setup ``func`` SS     +141.5    +136.1    +134.4    -5.5   -1.6
recovery ``func`` SS         +512.1    +504.0    +503.8    -8.1   -0.1
hold ``func`` SS             +25.0     +25.5     +26.9     +0.5   +1.5
hold ``func`` TT             +17.1     +17.3     +17.3     +0.2   0.0
hold ``func`` FF             +10.0     +10.3     +10.7     +0.3   +0.4
output hold ``func`` FF      +36.6     +36.8     +36.3     +0.2   -0.5
output setup ``shift`` SS    +1,452.3  +1,437.5  +1,436.9  -14.8  -0.6
hold ``shift`` FF            +10.0     +10.3     +10.7     +0.3   +0.4
============================ ========= ========= ========= ====== ======

The raised capacitance alone costs 14.7 ps of setup at SS and gains a little
hold. The ban costs another 24.5 ps at SS: a rebuilt cell adds a stage to its
path, and a grown one loads its driver more. The ECO's repair aims at 15 ps
on the router's extraction, where the ECO's worst setup is +10.8 ps at SS
(``eco_figures.txt``); sign-off's extraction reads +28.6 ps. Paths through
the memories rest on their typical-only views, so those figures are
estimates.

The router's own figures in ``eco_figures.txt`` (worst slack in ps, both
modes):

================== ======== ======= ======== =======
layout and RC      SS setup SS hold FF setup FF hold
================== ======== ======= ======== =======
frozen, kit RC     +61.40   +23.88  +274.27  +8.76
frozen, updated RC +45.92   +24.86  +271.20  +9.55
ECO, updated RC    +10.80   +26.87  +267.26  +10.80
================== ======== ======= ======== =======

Hold at FF reads +8.76 ps in the router against +10.0 ps in sign-off,
because the two set the port delays from different clock arrivals at FF
(``eco_first.rst``).

Other checks of the same ECO
----------------------------

``make eco-check-route``: ``core_clk`` insertion 317.3 ps and skew 32.8 ps
at SS (frozen 311.1 and 32.5), ``axil_clk`` 307.8 and 1.5 ps, SLVT share
6.97% (frozen 7.15%). ``make eco-check-banned``, ``make eco-compare-macros``,
``make eco-equivalence``, ``make eco-scan-shift`` and ``make
eco-check-routed`` pass in CI. Sign-off's ``ir`` on the ECO (``signoff run
signoff/cce_slice_eco.toml --only ir --out build/signoff/eco_ir``, 517 s)
gave 1.64% (10.3 mV) on VDD and 1.64% on VSS at SS, both at the short-bar
index bank ``u_bar_index.g_short_bank[0]``, against the limit of 3%, fed at
the 77 VDD and 66 VSS points of the frozen layout. The figure rests on the
stated macro power and is an estimate.

``scripts/check_banned.py`` on the frozen netlist of the same layout
(``build/cce_slice/final/cce_slice.v``) failed with exit 1, as it should:

.. code-block:: text

  FAIL 32225 banned instances of 76 cells

``runs/eco_first.rst`` gives 31,864 for the netlist of the development run
``build/dev6``, a different route of the same RTL.
