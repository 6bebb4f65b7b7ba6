Whole sign-off run of the frozen RTL
====================================

``signoff run signoff/cce_slice.toml --record`` (both modes, every group) on
the routed layout of commit ``2e871d6`` ended in ``SIGNOFF PASS`` after 22
minutes on 8 threads. It follows the fixes of ``signoff_first.rst`` and two
more that a whole run between them found:

- Sign-off's gate-level runs from random start state 3 failed on the final
  netlist with ``BENCH FAIL: cycle 16: axil_aclk gave 7 rising edges and 0
  unknown ones in a register port reset``. The divider's two reset
  synchronizers start unknown and can hold the divider for the first two
  cycles after power-up, so a 16-cycle power-on reset gave seven edges
  instead of eight. The interface specification now asks 20 cycles for the
  first reset after power-up, and the bench applies that.
- ``exceptions`` found that the bounds from the reset pins to the handshake
  outputs matched no path once the pins reached only the synchronizers.
  They were removed.

The verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  bench        13 of 13 items passed, 106 s
    PASS  crossings    3 of 3 items passed, 136 s
    PASS  macros       11 of 11 items passed, 234 s
    PASS  parasitics   3 of 3 items passed, 249 s
    PASS  electrical   13 of 13 items passed, 250 s
    PASS  slack        45 of 45 items passed, 254 s
    PASS  corners      11 of 11 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  exceptions   3 of 3 items passed, 568 s
    PASS  constrained  19 of 19 items passed, 569 s
    PASS  clocks       16 of 16 items passed, 569 s
    PASS  sdc          20 of 20 items passed, 569 s
    PASS  rtl          7 of 7 items passed, 644 s
    PASS  routing      6 of 6 items passed, 694 s
    PASS  power        3 of 3 items passed, 806 s
    PASS  gatesim      20 of 20 items passed, 830 s
    PASS  ir           2 of 2 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1208 s
    PASS  mutants      2 of 2 items passed, 1285 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_latency_cycles=6019 synth_cells=66162 die_area_um2=56116 core_area_um2=54047 cell_area_um2=10425 wire_length_um=7.1619e+05 power_mw=206.64 period_ns=0.9376 setup_slack_ns=0.063099 hold_slack_ns=0.011455 timed_endpoints=57354 exceptions=6 excepted_endpoints=12 max_delays_ns=1.8752
    SIGNOFF PASS cce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that the README quotes:

========================================= ===================
figure                                    value
========================================= ===================
setup slack SS / TT / FF (ps)             +63.1 / +187.3 / +253.3
hold slack SS / TT / FF (ps)              +26.3 / +18.4 / +11.5
clock skew, port skew (ps)                27.0, 14.8
clock slew at TT (ps)                     30.2
IR drop at SS, VDD / VSS                  1.80% / 1.64%
power with the workload's activity (mW)   206.6, 188.5 of it in the memories
coverage, lines / branches                100% / 99.6%
mutants caught, all / control             28 of 30 / 16 of 20
========================================= ===================

Slack, IR drop and power run through the memories' typical-only views and
the stated macro power, so they are estimates. Antenna rules are not judged
(the kit has none), and the check of faults planted in the project had
nothing to run, since ``signoff/cce_slice.toml`` lists no ``[[fault]]``.
