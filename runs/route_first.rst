First clock tree and route
==========================

These runs take the placed design with stitched scan chains through the
clock tree, global and detailed routing and the GDS merge, in the build
folder ``build/pd`` (``make gds check-route FLOW_BUILD=build/pd``). On 8
threads the three new stages take about four minutes together: 70 s for the
tree and its repairs, 60 s for both routes, filling and extraction, and 10 s
for the final views and the merge.

Clock tree
----------

``core_clk`` has one tree of SLVT buffers (``BUFx4`` to ``BUFx16f``, a
``BUFx24`` at the root) from its pin at the southwest corner, with skew
bounded at 40 ps in the tree builder. Clock wires are estimated with the M6
and M7 values, and the 76 to 91 trunk nets, those that drive no register or
memory, are routed on M6 and M7. The ten clock gates and the divider gate
sit at taps of the tree, and the builder balances the gated branches against
the free ones. The 18 memory clock pins are taken off before the tree and get
a leaf buffer each afterwards, hung on the net above a leaf whose buffer
input arrives within 10 ps of its tree's median. Two placements of that
buffer were tried first and dropped:

=================================== ===================================
memory buffer                        result at SS on the routed layout
=================================== ===================================
on the nearest leaf net, no buffer   tile buffer banks at 507 ps
at the memory, nearest leaf's parent four tile buffer banks 100 ps early
at the memory, median leaf's parent  far banks 30 ps late, skew 72 ps
beside the median leaf's buffer      skew 57 ps, kept
=================================== ===================================

After the tree the functional constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean
arrival, and the shift constraints are read as a second mode. Hold is
repaired at SS and FF in both modes. The first routed run repaired hold in
function mode only and missed hold and removal in shift by up to 39 ps,
from ``core_rst_n`` to the core reset synchronizer's first stage.

Routing
-------

Signals and clocks route on M2 to M7, with M1 for pin access only, and M8
and M9 carry the supply alone. Detailed routing starts only when the global
route has no overflow and setup slack of at least -20 ps. One run stopped
there at -41.0 ps: its setup repair on the global routes reached -4.2 ps and
was taken back because it cost hold slack. Hold is now repaired before setup
on the global routes as well as after, which gave -2.3 ps and +19.1 ps once
routed.

Timing repair also shrank the scan enable tree, whose nets are constant in
both modes and show no slew, and sign-off then found 52 pins over the
0.32 ns slew limit at SS (worst 0.646 ns). The tree and the route stages now
lift the case values of ``scan_en`` for a ``repair_design``.

Results
-------

The figures are those of the last run, with the router's own extraction for
the flow and sign-off's for the rest.

========================================= ===============
figure                                    value
========================================= ===============
global route overflow                     none
setup WNS at global route (ps)            -2.3
setup WNS routed, router (ps)             +19.1
hold routed, router (ps)                  +11.1
sign-off setup slack SS / TT / FF (ps)    +25.1 / +124.3 / +179.4
sign-off hold slack SS / TT / FF (ps)     +22.3 / +15.2 / +10.9
sign-off clock skew, port skew (ps)       33.6, 19.2
sign-off clock slew (ps)                  33.9
router DRC markers                        19
cell and macro area (um2)                 34,623
SLVT share                                7.4%
========================================= ===============

``scripts/clock_report.tcl`` gives, on the routed layout with memories
counted as sinks:

======== ================== ============= ================== =============
corner   core_clk insertion core_clk skew axil_clk insertion axil_clk skew
======== ================== ============= ================== =============
SS       314.0              56.5          281.8              1.5
TT       246.8              47.6          216.8              1.6
FF       210.7              42.8          182.7              1.8
======== ================== ============= ================== =============

The limits are 380 ps on ``core_clk``, 450 ps through the divider and 60 ps
of skew in each domain. The registers alone spread by about 39 ps at SS.
``signoff run --only slack,electrical,clocks`` passed all three groups
(45, 13 and 16 items). Each check script was also run once against a limit
that the layout cannot meet (skew and insertion at 1 ps, SLVT share at 5%,
utilization at 70%, aspect at 1.4) and failed with exit 1, as it did on a
missing database.

Open points
-----------

All 19 router markers lie where two macros of a stack abut. The lowest pin
of the upper macro (``rd_out[0]``, 0.048 um above its edge) gets an M4 wire
that breaks spacing to the lower macro and shorts its supply. Stacking the
banks with one 2.16 um grid step between them would clear it and keeps the
floorplan check's stack rule, but changes the floorplan. The worst setup
path before routing runs from ``core_rst_n`` through the test bypass to the
subcodec coder's clock gate, whose tap sits about 170 ps before the last
register. Setup and hold margins at sign-off are 25 and 11 ps, so a later
netlist can move them either way.
