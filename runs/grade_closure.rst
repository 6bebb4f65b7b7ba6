Closure of the 1,188 MHz grade
==============================

The grade is the RTL of ``ccc063a`` laid out at 841.75 ps on the updated kit
in the released ECO outline (``doc/plan.rst``, speed grade). Every run below
is ``make grade`` on 8 threads in ``build/cce_slice_1188``, judged at the
route stage and by sign-off's ``slack``, ``clocks`` and ``electrical`` checks
(``signoff run signoff/cce_slice_1188.toml --only ... --out
build/signoff/grade_aN``). The whole flow takes about 3.5 minutes.

First synthesis
---------------

Synthesis at 841.75 ps with the ban as do-not-use and the updated layer RC
gave 71,419 cells, 13,883 of them registers, and 32,781.2 um2 with the
macros, against 71,348 cells and 32,737.4 um2 for the released netlist by the
same count. Placed, the design covers 35,202 um2 against 35,160 um2. Synthesis
estimated that the clock is missed by 95 ps. Its latest path runs from
``core_rst_n`` through the test-mode reset select to ``s_axis_pix_tready``,
which case analysis cuts in sign-off, as at 1.0. The next one, a bar
engine's ``row_index`` to ``short_sig`` at -84.9 ps, carries an ``AO32x1``
left to drive 66 pins, which placement buffers. Placement with the
released settings met the clock with +43.1 ps on its estimate (released
+80.4 ps at 937.6 ps) at 9.9% SLVT. A try of the highest synthesis effort
kept the same netlist.

The memories' address paths and their hold buffers
---------------------------------------------------

With the released clock stage, the tree's repair left +5.2 ps of setup on
its placement estimate, at ``u_tile_buffer.g_buffer[0].g_bank[1]``'s
``addr_in[3]``, the same kind of path as 1.0's worst. Of its 1,264 hold
buffers, 541 drove a memory pin, and on this path an ``HB4xp67`` (110.7 ps)
and a ``BUFx2`` (60.8 ps) sat between the last gate and the pin. The short
path that needed them starts at a bar engine's ``group[3]`` and joins the
long one at that gate. At FF the memory's clock arrived at 266.8 ps against
178.7 ps at the launching register, since the placement estimate times the
wire from the memory's leaf buffer to its clock pin at the clock-wire RC
(54.3 ps, with a 123.6 ps slew). On the global routes the same wire takes
25.4 ps with a 58.9 ps slew, and the memory's clock arrives at 227.0 ps.
Sign-off read 14.8 ps on such a wire at SS in 1.0.

On 1.0's own path the same holds. In the released frozen route, extracted
in the router's session, the short path to ``u_tile_buffer.g_buffer[1].g_bank[0]``'s
``addr_in[1]`` starts at ``g_engine[5].u_bar_engine.group[1]`` and enters the
long path's last gate (``_130155_``, an ``OAI211xp5``), whose buffer then
drives the ``HB1xp67`` at the pin. At FF that buffer adds 39.4 ps and leaves
+39.6 ps of hold, so the pin needed almost none of it on the routed wires,
while it costs the long path 101 ps at SS.

The grade's clock stage therefore repairs on the global routes that its
balancing step builds, and hold repair keeps 20 ps of setup on every path
it delays (``-setup_margin``), so that a delay goes on the short branch
where the long one cannot pay for it. In the final grade (``grade_a4``),
sign-off gives 1.0's worst endpoint (``u_tile_buffer.g_buffer[1].g_bank[0]``'s
``addr_in[1]``) +63.4 ps at 841.75 ps, against +67.9 ps at 937.6 ps in 1.0,
and the worst address pin of any memory +57.4 ps. The worst setup paths of
the grade now run from the pixel input's ``s_axis_pix_tvalid`` to the
enables of ``u_pixel_in.pix_beat`` (+42.1 ps).

Port budgets' reference pins
----------------------------

The released route stage reads the constraints before it sets the wire RC,
so the reference pin of the port budgets is chosen on arrivals without
wires. The grade's route stage reads them once the global routes are
estimated, and again on the extracted wires for its report. The flow's pin
is the register nearest the mean at SS and FF together, sign-off's the one
nearest the mean at each corner on its own extraction. In the final grade
(``grade_a4``):

====================================== ======== ========
figure (ps)                            SS       FF
====================================== ======== ========
flow, reference pin arrival            269.8    180.7
flow, mean ``core_clk`` arrival        269.6    180.8
sign-off, mean ``core_clk`` arrival    271.1    183.1
====================================== ======== ========

In ``grade_a1``, whose report still used the pin chosen on the global
routes, that pin stood 4 ps after the extracted mean at both corners.

Worst port hold at FF, flow (route stage, extracted) beside sign-off:

=========== ============================= ========== ===========
run         port path                     flow (ps)  sign-off
                                                     (ps)
=========== ============================= ========== ===========
grade_a1    ``scan_in[7]`` to a bar       +15.3      +11.8
            engine's ``SI``
grade_a1    ``s_axil_rdata[26]``, output  +27.1      +26.9
grade_a2    ``scan_in[7]`` to a bar       +17.2      +8.6
            engine's ``SI``
grade_a4    ``s_axis_pix_tuser[29]`` to   +29.2      +28.6
            ``buffer_desc[65]``
grade_a4    ``s_axis_pix_tlast`` to                  +26.1
            ``tlast_q``, sign-off's worst
grade_a4    ``s_axil_rdata[26]``, output  +25.8      +25.6
=========== ============================= ========== ===========

The outputs agree within 0.2 ps. On the ``scan_in[7]`` path of
``grade_a2`` the references differ by 1.4 ps, and sign-off's extraction gives
the input buffer's net 5.85 fF against the flow's 6.6 fF, which makes its
data path 3 ps faster, so sign-off reads that path 5 to 9 ps worse than the
flow.

Runs
----

=========== ======================================== ============= ==============
run         change                                   flow setup /  sign-off setup
                                                     hold (ps)     SS / hold FF
=========== ======================================== ============= ==============
grade_a1    clock stage repairs on global routes,    +32.2 / +7.6  +42.7 / +7.5
            hold repair keeps 20 ps of setup,
            constraints read after global route
grade_a2    hold margin 15 ps on the global routes   +27.9 / +10.6 +37.9 / +8.6
grade_a3    hold margin 20 ps, constraints read      +33.8 / +9.6  +36.3 / +8.7
            again on the extracted wires
grade_a4    margin 10 ps on the global routes, then  +38.8 / +18.8 +42.1 / +18.4
            hold repair to 16 ps on the extracted
            route, new buffers routed
=========== ======================================== ============= ==============

``grade_a1`` had the worst FF hold on a scan data path, from
``u_bar_index.clearing`` straight into a bar engine's ``SI`` (+7.5 ps in
sign-off, +7.65 ps in the flow). Raising the hold margin on the global routes
moved that path but not the ones that the routed wires slow least: the
global routes read some hold paths 5 to 10 ps better than the extracted
wires, and ``grade_a3`` ended at a staging memory's ``wd_in[41]`` (+8.7 ps)
and ``scan_in[7]`` (+11.6 ps). ``grade_a4`` repairs hold on the extracted
route instead, with every untouched cell locked. It found 120 endpoints
below zero and many more below its 16 ps aim, added 1,601 hold buffers, and
the router wired them with no marker. The setup margin kept the repair off
the long paths, and setup at SS rose by 4.7 ps over ``grade_a3`` because the
global routes' margin went back to 10 ps.

Clocks of ``grade_a4`` by ``make grade-check-route`` (insertion and skew in
ps, the tree of the release with its balancing step):

=========== ========== ========== ========== ==========
corner      core_clk   core_clk   axil_clk   axil_clk
            insertion  skew       insertion  skew
=========== ========== ========== ========== ==========
SS          309.8      31.9       298.3      3.9
TT          243.8      26.9       233.3      2.7
FF          213.2      29.0       198.5      2.0
=========== ========== ========== ========== ==========

SLVT share 9.24% of instances, utilization 62.00% in the floorplan.

Checks seen failing
-------------------

``make check-grade-constraints`` failed (exit 2) with the committed grade
constraints changed to a period of 850 ps, showing the one line that
differs, and passed once they were restored.

Whole sign-off
--------------

``signoff run signoff/cce_slice_1188.toml --record`` on the layout of
``grade_a4`` (scripts of commit ``2b69a92``) took 17 minutes and wrote the
grade's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 65 s
   PASS  bench        14 of 14 items passed, 123 s
   PASS  slack        45 of 45 items passed, 264 s
   PASS  frozen       4 of 4 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 499 s
   PASS  lvs          7 of 7 items passed, 507 s
   PASS  clocks       16 of 16 items passed, 620 s
   PASS  gatesim      22 of 22 items passed, 696 s
   PASS  drc          3 of 3 items passed, 836 s
   PASS  ir           2 of 2 items passed, 847 s
   PASS  rtl          7 of 7 items passed, 875 s
   PASS  faults       15 of 15 items passed, 141 s
   SIGNOFF PASS cce_slice-1188: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: setup +42.1 ps at SS, hold +18.4 ps at FF, ``core_clk`` skew
26.8 ps and latest mean arrival 276.7 ps (``axil_clk``) by sign-off's count,
port skew 16.3 ps, IR drop 1.77% (11.2 mV) on VDD and 1.69% on VSS, power
216.1 mW at SS on the workload, worst tile latency 6,530 cycles at 841.75 ps,
mutants 93.3% and 85.0% caught, lines 100% and branches 99.6% covered. The
``rtl`` check noted that 7 of 44,143 compare points, registers of the glyph
matcher's signature, rest on 20,000 random cycles instead of a proof.
Sign-off's ``frozen`` figures against the ECO's layout count every cell as
changed, since the grade is placed anew, and keep ``ports``, ``pins``,
``pin_order`` and ``outline``, which passed.
