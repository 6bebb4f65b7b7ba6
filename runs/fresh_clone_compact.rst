Configuration targets from a fresh clone
========================================

A sign-off configuration and its design file name files in the build
folders: the synthesized netlist, the final DEF and GDS, the kit's
extraction rules, the DEF that ``[frozen]`` compares with, and for the
revisions the patched copies of the RTL and testbench. Each design's make
target must build all of them. ``design_compact.json`` names revision 3's
copies of the RTL and bench, and ``make compact`` built only the RTL copy,
so a sign-off after ``make compact`` alone stopped on the missing bench
(``runs/compact_floorplan.rst``). The targets now depend on every such
file.

===================== ================= ====================================================
configuration         target            files the target did not build before
===================== ================= ====================================================
``cce_slice``         ``make gds``      none
``cce_slice-eco``     ``make eco``      the frozen final DEF (``[frozen]``), now built with
                                        the frozen synthesis and the kit files
``cce_slice-1188``    ``make grade``    none, the grade's floorplan builds the ECO's DEF
                                        and the kit files
``cce_slice-spare``   ``make spare``    the ECO's final DEF (``[frozen]``), now built with
                                        the frozen synthesis and the kit files
``cce_slice-rev2``    ``make rev2``     the patched bench, now built with the patched RTL,
                                        its synthesis, the spare base's final DEF and the
                                        kit files
``cce_slice-rev3``    ``make rev3``     the patched bench, now built with the patched RTL
``cce_slice-compact`` ``make compact``  revision 3's patched bench, now built with
                                        revision 3's RTL and the compact copy of the bench
===================== ================= ====================================================

The derivative's target is written with its layout and is not part of this
change. Revision 3's bench copy also holds ``run.sh``, which the compact and
revision 3 fault lists run.

Run
---

The run started from a ``git clone`` of ``/work/main`` at commit
``4de3531`` into ``/work/fresh_compact``, beside the locked limits, with the
changed ``flow/flow.mk``, ``eco/eco.mk``, ``eco/spare.mk``, ``eco/rev2.mk``,
``flow/rev3.mk``, ``flow/compact.mk`` and ``flow/four_state_netlist.mk``
copied in before the first ``make``. Those six make files are the ones of
commit ``5c857f8``. The home folder was a new empty one,
and every step was pinned to four cores::

   make compact
   signoff run signoff/cce_slice_compact.toml -j 4 --out build/signoff_compact_fresh

``make compact`` built the kit files, the frozen flow to its route, the ECO,
revision 3's RTL copy, the compact flow and at the end revision 3's bench
copy and the compact copy of it, and exited 0 after 887 s. The compact synthesis, final DEF and
netlist are byte for byte those of the development build (run ``c4``).

The whole sign-off then passed in 3,305 s (55 minutes) and exited 0::

   PASS  bench        15 of 15 items passed, 1547 s
   PASS  faults       18 of 18 items passed, 559 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS cce_slice-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures are those of ``c4``: setup +62.1 ps, hold +15.7 ps at FF, power
159.13 mW, IR drop 1.85%, die 48,989 um2 and a worst tile latency of 6,530
cycles on the bench. A second ``make compact`` in the clone ran no stage.
The clone was deleted after the run.

The other configurations were not run from a fresh clone. In the
development build ``make eco``, ``make spare``, ``make rev2`` and ``make
grade`` ran with the new prerequisites and exited 0, and ``make gds`` found
the frozen flow up to date. ``make rev3`` was not run, and none of these
configurations was signed off here.
