Derivative from a fresh clone
=============================

``make mem256`` must build every file that ``signoff/cce_slice_mem256.toml``
and ``design_mem256.json`` name: the derivative's patched RTL and bench
copies, its synthesized netlist, its final DEF and GDS, the compact final
DEF that ``[frozen]`` compares with and that the floorplan reads its pins
from, the kit's extraction rules and the macro models of the bench copy.
This run shows it from a fresh clone, with nothing built before.

Run
---

The clone was taken at commit ``5c65972`` beside the locked limits, with an
empty home folder. ``make mem256`` alone built the frozen layout, the ECO,
the compact design and the derivative, and a whole ``signoff run
signoff/cce_slice_mem256.toml --record -j 4`` followed, with no other make
target in between. CI ran on another clone of the same commit at the same
time.

========================= ================= =============================================
step                      time              result
========================= ================= =============================================
``make mem256``           1,318 s           exit 0, ``final: exit 0``
``signoff run --record``  2,273 s           ``SIGNOFF PASS cce_slice-mem256: 30 passed;
                                            not applicable: antenna, rebuilt, levels,
                                            record``
========================= ================= =============================================

The clone's final DEF and netlist are byte for byte those of run ``m5`` in
the development build (``runs/mem256_floorplan.rst``), and the figures that
``--record`` wrote to ``runs/signoff.csv`` are m5's::

  figures: bench_tile_latency_cycles=6008 synth_cells=70089 die_area_um2=48989 core_area_um2=47057
  cell_area_um2=11623 wire_length_um=7.9132e+05 power_mw=158.07 period_ns=0.9376 setup_slack_ns=0.051562
  hold_slack_ns=0.018208 timed_endpoints=60630 exceptions=6 excepted_endpoints=12 max_delays_ns=1.8752

Some lines of that run::

  PASS  bench        15 of 15 items passed, 1118 s
  PASS  coverage     3 of 3 items passed, 1238 s
  PASS  gatesim      24 of 24 items passed, 1559 s
  PASS  mutants      2 of 2 items passed, 2099 s
  PASS  faults       4 of 4 items passed, 164 s

``mutants`` caught 28 of 30 over all modules (survivors 8 and 26, the glyph
tag bit and engine 1's ``any_off``) and 17 of 20 in control logic. The
record row was written by this run and copied into ``runs/signoff.csv`` of
the repository unchanged. The clone was removed afterwards.
