Engine count
============

The engine count is set by the placed cell count as sign-off counts it, on
the routed layout. Each count ran through the whole flow to the merged GDS
from the RTL of commit ``ccc063a`` (a copy of the RTL under ``build/size6/``
with only the default of ``NUM_BAR_ENGINES`` changed, the flow's settings
with 4 threads), and ``signoff run --only placement`` read each routed
layout. The six-engine run is the flow of that commit itself, on 8 threads.

An earlier study counted every instance after placement, tap cells
included. Tap cells are no logic, and sign-off's ``placed_cells`` leaves
them out, together with fill, decap and the macros. That count is the one
that the specification's figure of about 82,000 placed cells is compared
with.

=========== ========== ============ =========== ============ ============ ===========
engines     cells,     instances,   tap cells   placed cells die (um2)    routed
            synthesis  routed                   (sign-off)                setup (ps)
=========== ========== ============ =========== ============ ============ ===========
2           49,775     68,541       10,064      58,459       52,565       +75.2
3           55,388     74,119       10,124      63,977       53,785       +109.1
4           59,859     79,907       10,176      69,713       54,869       +29.1
5           66,180     86,493       10,236      76,239       56,116       +60.5
6           71,348     92,029       10,296      81,715       57,376       +54.2
7           76,487     98,726       10,349      88,359       58,485       +44.6
=========== ========== ============ =========== ============ ============ ===========

"Cells, synthesis" is synthesis's own count. "Instances, routed" is every
component of the routed DEF but fill and decap, so it holds the taps and the
18 macros. The die follows from 62% starting utilization at 1.5 : 1. Setup
slack is the route stage's figure at SS in ``func``; hold was between +7.3
and +10.9 ps at every count, with no router marker and no overflow.

An engine costs about 5,600 cells in synthesis and 5,900 placed cells on
the routed layout. Six engines give 81,715 placed cells, 0.3% under the
specification's 82,000, against 76,239 (7% under) at five and 88,359 (8%
over) at seven, so ``NUM_BAR_ENGINES`` is 6. The six-engine die of
57,376 um2 lies within the specification's 58,000 um2. Seven engines would
not (58,485 um2).

The counts come from these commands, for ``N`` in 2 to 7::

    make gds FLOW_BUILD=build/size6/NN/build FLOW_FILES=build/size6/NN/files.f \
      FLOW_CONFIG=build/size6/config.tcl
    signoff run signoff/cce_slice.toml -D FLOW_BUILD=build/size6/NN/build \
      --only placement -v --out build/size6/NN/so

Not run here: sign-off's timing, clock and layout groups on the five counts
other than six, and the project's clock report on them.
