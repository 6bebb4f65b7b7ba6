Engine count
============

The engine count was set from placed cell counts. Each count ran through
synthesis and placement from the same RTL (commit ``78ff323``, with only the
default of ``NUM_BAR_ENGINES`` changed in a copy under ``build/size/``), and
the workload run of the bench gave its latency.

=========== ================ ============= ================ ===========
engines     cells, synthesis cells, placed setup WNS (ps)   latency
=========== ================ ============= ================ ===========
2           50,246           66,119        +27.8            6,358
3           55,137           72,406        +24.8            6,165
4           60,913           77,549        +27.1            6,048
5           66,827           83,779        +31.8            6,019
6           71,035           89,227        +15.0            6,008
7           76,120           95,324        +33.2            6,017
=========== ================ ============= ================ ===========

An engine costs about 5,200 cells in synthesis and 5,800 once placed, with
its clock gate, scan buffers and repair. Five engines give 83,779 placed
cells, the nearest count to the planned 82,000, so ``NUM_BAR_ENGINES``
defaults to 5. The latency hardly moves, because a tile's last band is
limited by its 64 lookups at one every three cycles and by four banks of
reads, not by the engine count (``doc/plan.rst``, Throughput and latency).

Placed timing is at SS with scan flops, the clock gates, 5% derates and 30 ps
of uncertainty, on estimated wires and ideal clocks. Every count met setup
and hold, with no overflow in the trial global route. The five-engine run
passed the floorplan check (9 of 9) and the early sign-off run on its DEF
(lock, placement taps, sdc, constrained and exceptions in both modes).

Not run here: clock trees, extraction, the fast corner and shift-mode timing
in the flow.
