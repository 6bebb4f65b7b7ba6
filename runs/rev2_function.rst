Function sign-off of revision 2
===============================

Revision 2 adds ``GLYPH_CONTROL`` at 0x01C and moves ``ID`` to 0x4343_4502.
Its RTL and testbench are copies of the released ones with
``eco/rev2/rtl.patch`` and ``eco/rev2/tb.patch`` applied (``make
rev2-sources``), and its own cases come from ``python3 model/gen_cases.py
--rev2``. The function part of ``signoff/cce_slice_rev2.toml`` was run with::

   signoff run signoff/cce_slice_rev2.toml -j 4 --only lock,design,bench,coverage,mutants,faults \
     --out build/signoff/rev2_function

It passed every check it ran in 16 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 544 s
   PASS  faults       16 of 16 items passed, 428 s
   SIGNOFF PARTIAL cce_slice-rev2 (not signed off): 6 passed

Bench
-----

The bench check allows twelve runs. ``design_rev2.json`` holds the ten
released runs other than ``workload`` and the two runs of the revision. The
released workload sends only 64x64 tiles, which ``GLYPH_OFF`` does not touch,
and ``glyph_workload`` sends the same kinds of 64x64 tiles among its glyphs.
The copy's ``run.sh`` (``make rev2-bench``) still runs all 13, and all pass
in 11 s.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - largest tile latency (cycles)
   * - ten released runs, on the patched RTL
     - pass
     - 6,530 (latency)
   * - glyph_control, seed 6
     - pass
     - not at full rate
   * - glyph_workload, ``GLYPH_OFF`` at 0
     - pass
     - 6,008, and 2,004 for tiles of at most 1,024 pixels
   * - glyph_workload, ``GLYPH_OFF`` at 1
     - pass
     - 6,008, and 1,958 for tiles of at most 1,024 pixels
   * - workload (copy only)
     - pass
     - 6,008

The six aligned writes of glyph_control met their tiles as planned, for
example::

   cycle 24809: GLYPH_OFF written to 1, first pixel of tile 28 taken 0 edges after bvalid rose
   cycle 26819: GLYPH_OFF written to 1, first pixel of tile 31 taken -1 edges after bvalid rose
   cycle 31851: GLYPH_OFF written to 1, first pixel of tile 35 taken 1 edges after bvalid rose

In glyph_workload the write fell between tiles 34 and 35 with one cycle
between their pixels, so the input stayed at full rate. Each half prints its
window (``glyph_on_from_ns`` 265.0 to ``glyph_on_to_ns`` 61,822.2, then
``glyph_off_to_ns`` 125,172.8). The power check reads one run per sign-off
run, and ``power.from_ns`` and ``to_ns`` name these figures through
``POWER_HALF``, so ``-D POWER_HALF=glyph_off`` gives the second half's
power. Power needs the revision's layout and was not run.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - lines
     - 100% (1,673 of 1,673)
     - 90%
   * - branches
     - 99.62% (790 of 793)
     - 90%
   * - mutants, all
     - 28 of 30
     - 26 of 30
   * - mutants, control
     - 16 of 20
     - 14 of 20

The three branches not reached are ``cce_glyph_index.sv`` line 95 and
``cce_subcodec_coder.sv`` lines 505 and 510, all in released code. Five
survivors are the released ones that no port shows (``tb/README.rst``,
Mutants that no port shows, under other numbers in this draw): the glyph tag
bit (8), engine 1's ``any_off`` (24), engine 2's ``data_valid`` without reset
(91), the band emitter's ``rd_req`` (106) and ``clear_done`` (108). Mutant 96
(``emit_finish`` stuck at 0 in the stream packer's ``residual_ready``) was
set aside in the first run and survived in the second, when its analysis did
not finish. The one mutant drawn in the revision's own code (12, a stuck reset
of ``glyph_off_before``) was caught by glyph_control.

Faults
------

The first run failed the new fault because glyph_control failed without it
too. A sign-off copy of a project over 3 GB keeps only small files,
committed files and what the configuration names, and
``glyph_control.pix.hex`` (1,049,180 bytes) was none of these. The fault now
names the revision's case files in ``needs``.

.. list-table::
   :header-rows: 1

   * - run
     - faults caught
     - new fault
   * - first
     - 15 of 16
     - "fails without the fault too, so it can catch nothing"
   * - with ``needs``
     - 16 of 16
     - caught

The fifteen released faults are planted in the patched copy
(``eco/rev2/faults``, the same hunks with the copy's paths) and each is
caught by the run that catches it in the released design. The new fault,
``eco/rev2/faults/glyph_off_one_tile_late.patch``, is caught at the first
tile after the first write::

   caught by bench:run/test=glyph_control,seed=6: BENCH FAIL: cycle 9388: glyph_control tile 11 beat 0 of 14:
   expected tdata 00641010000002c0 tkeep ff tlast 0, got tdata 00041010000002c0 tkeep ff tlast 0

Own checks
----------

``make check-rev2-cases`` passes, and failed as it should on a copy of
``glyph_restart.enc.hex`` with one changed digit. ``make check-cases`` still
passes with ``tests/cases/rev2`` in place. The model's self-test fails on a
model that ignores ``glyph_off``. ``make rev2-four-state`` passes on the
patched RTL and failed on a copy whose ``bvalid`` had no reset value
(``s_axil_bvalid is unknown``). The bench's check that an aligned write met
its tile failed on a bench that released the tile one edge late::

   BENCH FAIL: tile 28: first pixel taken at 23268.497 ns and bvalid rose at 23267.559 ns, 1.00 core edges apart instead of 0

Not run: gatesim, power and the rest of the layout part, which wait for the
revision's layout, and the bench's runs in the simulator. No fault of the
revision's RTL was found. The tile's copy of ``GLYPH_OFF`` in the glyph
matcher has no reset, which is harmless because every tile loads it at its
first pixel before it is read.
