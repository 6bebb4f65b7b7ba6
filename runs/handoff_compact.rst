Compact hand-off constraints and the grade's views
==================================================

The hand-off views of ``cce_slice`` were written again with the reset bounds
of the functional constraints cut to the pins that the reset pins reach, and
``make handoff`` now also takes the 1,188 MHz grade (``HANDOFF_DESIGN=1188``).
The views were written by ``make -j 3 handoff-views`` with one thread a
session, each into a scratch ``HANDOFF_DIR``, so that no build folder was
written:

- the ECO from ``build/cce_slice_eco`` (``HANDOFF_DIR=build/handoff_dev/eco``),
  64 s;
- the frozen design from ``build/cce_slice``
  (``HANDOFF_DESIGN=frozen HANDOFF_DIR=build/handoff_dev/frozen``, two jobs),
  74 s;
- the grade from a copy of its route, GDS, netlist and chain list, taken once
  ``build/cce_slice_1188/final/cce_slice.gds`` had stood unchanged for ten
  minutes (``HANDOFF_DESIGN=1188 HANDOFF_BUILD=build/handoff_dev/grade_inputs
  HANDOFF_DIR=build/handoff_dev/1188``), 70 s.

Cause and fix
-------------

``constraints/cce_slice.func.sdc`` bounds ``core_rst_n`` and ``axil_aresetn``
with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` to
``[all_registers -data_pins]``. ``write_sdc`` resolves that query, so the two
exceptions named 43,998 pins each, one a line, and took 88,002 of the file's
88,853 lines. The compact file has 870.

``flow/handoff_mode.tcl`` now takes the fanout of the two reset pins to its
endpoints in the session (``get_fanout -endpoints_only``, which follows the
arcs that the timer uses, so case analysis cuts the test-mode selects). It
parses each written exception whose ``-from`` holds only reset pins and keeps
the ``-to`` pins that lie in that fanout. In functional mode eight endpoints
are reached, and six of them are register pins in the written lists:

============================================= ==================
pin                                           check
============================================= ==================
``u_sync_core.stage[0]$_DFF_PN0_/RESETN``     recovery, removal
``u_sync_core.stage[1]$_DFF_PN0_/RESETN``     recovery, removal
``u_sync_axil.stage[0]$_DFF_PN0_/RESETN``     recovery, removal
``u_sync_axil.stage[1]$_DFF_PN0_/RESETN``     recovery, removal
``u_sync_core_pin.stage[0]$_DFF_P_/D``        setup, hold
``u_sync_axil_pin.stage[0]$_DFF_P_/D``        setup, hold
============================================= ==================

All lie under ``u_clock_reset``. The other two endpoints are the ``A2`` pins of
the test-mode selects, which are not register pins. Note that the reset pins
reach both stages of each reset synchronizer through their clear pins, not
only the first stages of the plain synchronizers. The shift constraints hold
no exception from the reset pins and are written as before.

Sizes
-----

The old size comes from the committed ``flow/handoff_mode.tcl`` run by hand
on the same ECO database and parasitics.

=================== ============ ============= ==============
design              mode         before (B)    after (B)
=================== ============ ============= ==============
ECO                 ``func``     6,378,467     113,094
ECO                 ``shift``    112,120       112,120
frozen              ``func``     not run       116,060
frozen              ``shift``    not run       115,086
1,188 MHz grade     ``func``     (new)         112,120
1,188 MHz grade     ``shift``    (new)         111,141
=================== ============ ============= ==============

Apart from the two exceptions, the compact ECO file equals the old one line
for line, with one more header line. The ECO's and the frozen design's LEF,
Liberty, SPEF, netlist, database, chain list and shift SDC are byte-identical
to the views already in ``build/handoff/eco`` and ``build/handoff/frozen``.
The ECO's GDS differs only in the dates of its BGNLIB and BGNSTR records,
because the ECO's final stage was rerun after those views were written.

Read-back check
---------------

The port slacks give each port's worst path only, so the read-back session
now also records, for every endpoint that the reset pins reach, the worst
setup and hold slack of the paths from them, and compares them as well
(``reset`` lines in ``work/MODE.source.txt``). The session fails if the reset
pins reach no endpoint.

=================== ============ ========= =======================
design              mode         records   result
=================== ============ ========= =======================
ECO                 ``func``     288       PASS
ECO                 ``shift``    1,076     PASS
frozen              ``func``     288       PASS
frozen              ``shift``    1,076     PASS
1,188 MHz grade     ``func``     288       PASS
1,188 MHz grade     ``shift``    1,076     PASS
=================== ============ ========= =======================

Two bad copies of the compact ECO file were checked by hand, each with the
new script and with the committed one:

- ``u_sync_core.stage[1]`` left out of both exceptions. Both scripts fail,
  because its removal check makes the port's hold slack finite::

    FAIL func: written 'port core_rst_n 849.891846 INF', read back 'port core_rst_n 207.553406 38.084503'
    FAIL func: written 'reset {u_clock_reset.u_sync_core.stage[1]$_DFF_PN0_/RESETN} 900.944580 INF', read back 'reset {u_clock_reset.u_sync_core.stage[1]$_DFF_PN0_/RESETN} 207.553344 38.084472'

- The same pin given its own ``set_max_delay`` of 2,500 ps instead of the
  1,875.2 ps bound. The committed script passes it, since ``core_rst_n``'s
  worst path is still that to ``stage[0]``. The new one fails::

    FAIL func: written 'reset {u_clock_reset.u_sync_core.stage[1]$_DFF_PN0_/RESETN} 900.944580 INF', read back 'reset {u_clock_reset.u_sync_core.stage[1]$_DFF_PN0_/RESETN} 1525.744628 INF'

The 1,188 MHz grade
-------------------

The grade's views take its own functional constraints
(``constraints/cce_slice_1188.func.sdc``), the released shift constraints,
the updated extraction rules of ``build/kit``, its own chain list and a core
period of 841.75 ps for the model check. A first copy of its products passed
every check, but the grade was rebuilt twice after it was taken, so the views
were written again from a second copy of the rebuilt products (208,815
instances). The figures below are from the second copy. Its compact ``func``
file holds the core clock at 841.75 ps and the reset bound at 1,683.5 ps on
the same six pins, and every check passed:

=============================== =====================================================
check                           result
=============================== =====================================================
timing models, SS, TT and FF    492 output arrivals each, largest difference 0.65 ps
                                (SS), 0.45 ps (TT), 0.32 ps (FF)
parasitics, SS, TT and FF       every loaded driver annotated, 189 unloaded drivers
                                without wires
abstract                        pins on M4 and M5, supply pins on M9, M1 to M8 blocked
scan chains                     8 chains traced as listed
constraints                     ``func`` and ``shift`` PASS
=============================== =====================================================

The corner session now stops when the period of ``core_clk`` in the
constraints differs from ``HANDOFF_CORE_PERIOD``. Run on the first copy of the
grade with the released period, it failed::

    Error: handoff_corner.tcl, 51 core_clk period 841.750000 ps in constraints/cce_slice_1188.func.sdc, HANDOFF_CORE_PERIOD 937.6 ps

Not run
-------

``make handoff`` was not run for any design, since it rebuilds the design in
its own folder first. The grade's views come from a copy of products that
were still being closed, so they stand only for that copy and must be written
again with ``make handoff HANDOFF_DESIGN=1188`` once the grade is closed. CI
and sign-off were not run on these changes.
