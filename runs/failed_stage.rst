Failed stages
=============

Every stage of the flow writes its products in place, into its own folder of
the build. A product rule depends on the stage's stamp, and ``run_stage``
runs the stage's script and ends with its exit status. The scripts write
their database, layout and netlist part way through. The route stage, for
example, writes them before extraction, the routed timing, the memory gate
enable report and ``summary.txt``. When a script failed after that point,
make removed nothing, so the next ``make`` found a database newer than its
stamp and ran the following stage on it. This is how run ``c2`` of the
compact design (``runs/compact_floorplan.rst``) reached its final stage
after its route stage had stopped. The ECO, the spare base and revision 2
run their stages through the same ``run_stage``, and the rules that copy
and patch the sources had the same flaw: a patch that failed left a copied
``files.f`` that make took as made.

The router, synthesis, OpenROAD and KLayout each exit 1 when their script
raises an error, and the router and synthesis do so also for an error in a
sourced file, so no stage of the project exits 0 on a script error. The check below still covers a stage that exits
0 without writing its products.

Fix
---

``run_stage`` in ``flow/flow.mk`` takes the stage's products as a fourth
argument. It removes them before the stage runs and again when the stage
fails, and a stage that exits 0 without writing every one of them (empty
counts as missing) fails. A failed stage then leaves nothing that make
takes as made, and the next ``make`` reruns it. Calls without the fourth
argument (equivalence, scan shift, spare checks) work as before. The
grade, revision 3 and the compact design run their stages through
``flow/flow.mk`` in a second make, so they have the same products.
``flow/flow.mk`` also declares ``.DELETE_ON_ERROR``, so make deletes the
target of any other rule whose recipe fails after writing it: the source
copies, the kit files and the tables of revision 2.

================================== ============ ===============================================
flow                               stage        products removed when it fails
================================== ============ ===============================================
``flow/flow.mk``                   synth        ``synth/cce_slice.v``
\                                  floorplan    ``floorplan/cce_slice.odb``, ``.def``, ``.v``
\                                  place        ``place/cce_slice.odb``, ``.def``, ``.v``,
                                                ``scan_chains.txt``
\                                  cts          ``cts/cce_slice.odb``, ``.def``, ``.v``
\                                  route        ``route/cce_slice.odb``, ``.def``, ``.v``,
                                                ``summary.txt``
\                                  final        ``final/cce_slice.def``, ``.v``, ``.gds``,
                                                ``views.txt``
\                                  pictures     the picture
``eco/eco.mk``                     eco          ``route/cce_slice.odb``, ``.def``, ``.v``,
                                                ``summary.txt``
\                                  final        as in the flow
``eco/spare.mk``                   spare        ``route/cce_slice.odb``, ``.def``, ``.v``,
                                                ``scan_chains.txt``, ``summary.txt``
\                                  final        as in the flow
``eco/rev2.mk``                    rev2         ``route/cce_slice.odb``, ``.def``, ``.v``,
                                                ``summary.txt``, ``spares_used.tsv``
\                                  final        as in the flow
================================== ============ ===============================================

The pictures of revision 3, the compact design and the spare base pass
their picture the same way. The global route in ``grt/`` is left as it is,
since no rule reads it.

Scratch run
-----------

The frozen flow ran to its clock tree in a scratch folder (``make cts
FLOW_BUILD=build/mends_failstage``, four cores, 286 s). The route stage was
then run with ``FLOW_HOME`` pointing at a copy of the platform folder that
links every entry but ``rcx_patterns.rules``. The stage routes, writes its
views and stops at the extraction (line 110 of ``flow/cce_slice/route.tcl``)
for want of the rules::

   route: running, log in build/mends_failstage/route/route.log
   [81 s] route written
   route: products removed, the next make reruns the stage
   route: exit 1
   make: *** [flow/flow.mk:140: build/mends_failstage/route/cce_slice.odb] Error 1

``route/`` then held only ``drc.rpt``, ``inputs.sha256``, ``route.log`` and
``status``. ``make --trace gds`` with the same platform copy started the
route stage again and failed in the same place::

   flow/flow.mk:139: update target 'build/mends_failstage/route/cce_slice.odb' due to: target does not exist
   route: running, log in build/mends_failstage/route/route.log
   route: exit 1

With the kit's own platform folder, the next ``make --trace gds`` reran the
route stage, which passed (setup +61.4 ps, hold +8.8 ps, no router marker),
and then ran the final stage::

   flow/flow.mk:139: update target 'build/mends_failstage/route/cce_slice.odb' due to: target does not exist
   [83 s] summary written, 0 router markers
   route: exit 0
   final: exit 0

The scratch synthesis, routed database, final DEF and netlist are byte for
byte those of ``build/cce_slice``, and the GDS differs only in its dates.

The same steps with the ``flow/flow.mk`` of commit ``4de3531`` (route
products removed first, so that the route stage had to run) left the
route's database, layout and netlist behind, and the next ``make`` ran the
final stage on them and exited 0::

   route: exit 1
   build/mends/flow_before.mk:120: update target 'build/mends_failstage/final/cce_slice.gds' due to: target does not exist
   final: exit 0

================================ ================================= =================================
after the failed route stage     before                            after
================================ ================================= =================================
route products left              ``.odb``, ``.def``, ``.v``        none
next ``make``, cause unchanged   final stage on the failed route,  route stage again, exit 1
                                 exit 0
next ``make``, cause removed     (the route counts as made)        route stage again, exit 0, then
                                                                   final
================================ ================================= =================================

The product check was seen to fail once. A copy of the flow scripts whose
clock stage prints a line and exits 0 gave::

   cts: build/mends_failstage/cts/cce_slice.odb was not written
   cts: build/mends_failstage/cts/cce_slice.def was not written
   cts: build/mends_failstage/cts/cce_slice.v was not written
   cts: products removed, the next make reruns the stage
   cts: exit 1

For the source copies, a ``patch`` on the path that exits 1 stopped ``make
build/mends_scratch_rev2/src/rtl/files.f REV2_BUILD=build/mends_scratch_rev2``.
Make deleted the copied file list (``make: *** Deleting file
'build/mends_scratch_rev2/src/rtl/files.f'``), and the next ``make`` copied
and patched again. With the ``flow/flow.mk`` of ``4de3531`` the unpatched
copy stayed, with its file list pointing at ``rtl/``, and the next ``make``
said ``'build/mends_scratch_rev2/src/rtl/files.f' is up to date``.

Released layouts
----------------

The change rebuilds nothing that is up to date. ``make --trace gds``
updates only the six stage stamps of ``build/cce_slice`` (``due to:
flow_always``) and runs no stage. ``make --trace compact`` runs no stage
either (no ``running`` line), and the compact design's final DEF, netlist
and GDS keep their dates and contents. It copied revision 3's bench into
``build/cce_slice_compact/src/tb``, which ``make compact`` now builds and
which was older than revision 3's copy.

Outside the stamps, the ECO's stages and the kit update depend on file
dates, and the checkout had given ``scripts/kit_update.py``,
``eco/eco.tcl`` and the flow settings newer dates than the build. ``make
eco`` therefore reran the kit update, the ECO and its final stage (1 min 53
s on four cores), and ran the frozen final stage, which this build had
never run. A second ``make`` in the same build ran the ECO again a minute
later. The kit files, the ECO's routed database, layout and netlist and its
final DEF and netlist are byte for byte as before. The ECO's GDS carries
new dates. No stage of the frozen flow, revision 3 or the compact design
ran.

Not checked
-----------

Only the route stage and the clock stage were made to fail. The ECO, spare
base and revision 2 stages share the code but were not made to fail, nor
were synthesis, the floorplan, placement or the final stage. A stage killed
by a signal is left to make's own handling, which deletes the target it was
making.
