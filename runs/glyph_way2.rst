Glyph hit in way 2
==================

The glyph index holds 1,000 sets of four ways. A glyph's set is
``(G[9:0] * 1000) >> 10`` and its tag is ``G[40:10]``. A miss writes the
lowest invalid way, and a hit answers with the lowest way that holds the
tag, which ``cce_glyph_index.sv`` chooses with::

   assign hit_way = match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;

This is line 95 of the released RTL and line 98 of revision 3's copy. No
bench run reached the then arm of ``match[2]``. The glyph case hit ways 0 and
1 only, because the pair of glyphs whose tags differ in bit 40 takes ways 0
and 1 of its set, and the early glyphs that are sent again after the fill
all sit in way 0.

Case
----

The glyph case now sends seven 1x1 glyphs between the two 32x33 tiles and
the fill. ``free_set_glyphs`` in ``model/gen_cases.py`` draws fresh colors
until one falls in a set that holds no entry yet (set 843 with the case's
seed), and keeps the first four colors of that set, A to D.

.. list-table::
   :header-rows: 1

   * - tile
     - glyph
     - outcome
     - ``glyphIndex``
     - way
   * - 19
     - A
     - miss
     - 3,372
     - 0
   * - 20
     - B
     - miss
     - 3,373
     - 1
   * - 21
     - C
     - miss
     - 3,374
     - 2
   * - 22
     - C
     - hit
     - 3,374
     - 2
   * - 23
     - D
     - miss
     - 3,375
     - 3
   * - 24
     - C
     - hit
     - 3,374
     - 2
   * - 25
     - D
     - hit
     - 3,375
     - 3

C hits way 2 once while way 3 is free and once with all four ways valid.
The generator's new target checks the outcome and the way of every one of
the seven tiles::

   glyph: three glyphs in ways 0 to 2 of set 843, a hit in way 2, then way 3 taken and hits in ways 2 and 3

The fill takes its colors from the same random generator after these
tiles, so they differ from before. Set 843 is full when the fill reaches
it, so the fill's four inserts there replace entries, and the replacement
counter takes four more steps. That also changes which ways some other full
sets replace. The case's other targets still hold, with every slot from 0
to 3,999 used and the early glyphs sent again hitting 70 times and missing
10 times, as before. The generator's summary line before and after:

.. code-block:: text

   glyph          4161    14902   17688    27186  glyph 81/4078/78 ...
   glyph          4168    14909   17710    27208  glyph 84/4082/82 ...

The case table in ``tests/cases/README.rst`` gave 4,157 tiles, which was
already out of date. It now gives 4,168. Every other case, those of
revision 2 included, is written byte for byte as before.

Bench
-----

Each design's RTL was run with its own bench. The ECO and the spare base
share the frozen design's RTL and bench, and the 1,188 MHz design runs the
same RTL at 0.84175 ns, so sign-off's bench check stands in for them.

.. list-table::
   :header-rows: 1

   * - design
     - command
     - result
   * - released RTL
     - ``make bench``
     - 11 of 11 pass, 10.4 s of runs after a 44 s build
   * - released RTL
     - ``make bench-simulator``, four threads
     - 11 of 11 pass, 12.7 s
   * - revision 2
     - ``make rev2-bench``
     - 13 of 13 pass, 8.3 s
   * - revision 2
     - ``bash build/cce_slice_rev2/src/tb/run.sh simulator``
     - 13 of 13 pass, 11.7 s
   * - revision 3
     - ``make rev3-bench``
     - 13 of 13 pass, 10.0 s
   * - revision 3
     - ``bash build/cce_slice_rev3/src/tb/run.sh simulator``
     - 13 of 13 pass, 15.5 s
   * - revision 3 against revision 2
     - ``make rev3-compare-bench``
     - 13 runs equal on every beat and register response, 105 s
   * - frozen, ECO, spare base, 1,188 MHz, revision 2, revision 3
     - sign-off ``bench`` (below)
     - every run passes

The glyph run gives the same lines in every build::

   case glyph: 4168 tiles, 14909 pixels, 17710 beats, 84 glyph hits, framing errors 0
   4168 tiles sent, 4168 messages checked, 0 core resets, 0 register port resets, 153506 cycles
   BENCH PASS

and the comparison reports ``test=glyph: equal, 17710 beats and 0 register
responses to cycle 153507``. ``make check-cases`` and ``make
check-rev2-cases`` pass.

Coverage
--------

The coverage before the change was measured on the committed cases, before
the new files were written, and again afterwards, each in its own folder::

   signoff run signoff/cce_slice.toml -j 2 --only bench,coverage,record --out build/signoff/glyph_way2_frozen_before
   signoff run signoff/cce_slice_rev3.toml -j 2 --only bench,coverage,record --out build/signoff/glyph_way2_rev3_before
   signoff run signoff/cce_slice.toml -j 2 --only bench,coverage,record --out build/signoff/glyph_way2_frozen
   signoff run signoff/cce_slice_rev3.toml -j 2 --only bench,coverage,record --out build/signoff/glyph_way2_rev3

Every run ended with ``SIGNOFF PARTIAL`` and bench, coverage and record
passed. The branch items of the frozen design before and after::

   99.616 % (at least 90), 779 of 782 covered; not rtl/cce_glyph_index.sv:95 (cond_then),
     rtl/cce_subcodec_coder.sv:505 (else), rtl/cce_subcodec_coder.sv:510 (else)
   99.744 % (at least 90), 780 of 782 covered; not rtl/cce_subcodec_coder.sv:505 (else),
     rtl/cce_subcodec_coder.sv:510 (else)

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, before
     - frozen, after
     - revision 3, before
     - revision 3, after
   * - lines
     - 100% (1,658 of 1,658)
     - 100% (1,658 of 1,658)
     - 100% (1,671 of 1,671)
     - 100% (1,671 of 1,671)
   * - branches
     - 99.62% (779 of 782)
     - 99.74% (780 of 782)
     - 99.62% (784 of 787)
     - 99.74% (785 of 787)
   * - ``match[2]`` arm of ``hit_way``
     - not reached
     - covered
     - not reached
     - covered

The per-run data in ``coverage/line0`` shows which run reaches the arm. In
``test=glyph.dat`` its point counts 71 cycles after the change and 0
before, on both designs, and every other run counts 0. The two branches
left are the else arms of ``if (q_free)`` in ``cce_subcodec_coder.sv``,
which ``runs/rev3_function.rst`` shows cannot be reached.

Recorded figures
----------------

The ``record`` check takes every figure that a check marks as recorded and
fails one that lies more than 2% from its row in ``runs/signoff.csv`` (a
slack is judged against 2% of the period). With ``--only`` it compares the
figures of the checks that ran. The recorded figures of the six designs are
the areas, cell count, wire length, slacks, period, timed and excepted
endpoints, exceptions and ``power_mw``, and from the bench
``bench_tile_latency_cycles`` and, in revision 2, the six
``bench_glyph_*`` figures. Coverage, mutant shares and the bench's minimum
and maximum latencies are reported but not recorded.

No recorded figure reads the glyph run. A bench figure comes from the
``FIGURE`` lines of the power workload's run (workload, or glyph_workload in
revision 2), and the glyph run prints none. Power comes from that workload
run too, and the layout and timing figures do not read the bench. The
bench figures were measured on every design with ``record`` in the list::

   signoff run signoff/cce_slice_eco.toml -j 2 --only bench,record --out build/signoff/glyph_way2_eco

and the same for ``cce_slice_spare``, ``cce_slice_1188`` and
``cce_slice_rev2`` (folders ``glyph_way2_spare``, ``glyph_way2_1188`` and
``glyph_way2_rev2``).

.. list-table::
   :header-rows: 1

   * - design
     - figures compared
     - after
     - recorded
   * - frozen, ECO, spare base, 1,188 MHz, revision 3
     - ``bench_tile_latency_cycles``
     - 6,008
     - 6,008
   * - revision 2
     - ``bench_tile_latency_cycles`` and both ``bench_glyph_*_tile_latency_cycles``
     - 6,008
     - 6,008
   * - revision 2
     - ``bench_glyph_on_from_ns``
     - 264.985
     - 264.985
   * - revision 2
     - ``bench_glyph_on_to_ns`` and ``bench_glyph_off_from_ns``
     - 61,822.173
     - 61,822.2
   * - revision 2
     - ``bench_glyph_off_to_ns``
     - 125,172.817
     - 125,173

No recorded figure moved. The locked goal ``bench_max_tile_latency_cycles``
(at most 8,192) stays 6,530, from the latency run. The documents that quote
99.6% of branches from earlier runs keep their figures, which this change
raises to 99.7% on the frozen design and revision 3.

Not run
-------

Coverage of the ECO, the spare base, the 1,188 MHz design and revision 2,
the mutation check, the netlist simulations (``gatesim``), the faults, the
layout and timing groups and a whole sign-off were not run.
