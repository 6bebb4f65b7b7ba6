Floorplan check on a damaged layout
===================================

The floorplan check (``scripts/check_floorplan.tcl``, run by ``make
check-floorplan``) holds the placed DEF to the plan. To see it fail, the
placed DEF of ``place_first.rst`` was copied and damaged in two places: the
short-bar bank 0 was moved 46 um west, over the bar bank beside it, and the
glyph bank 2 was mirrored so that its pins face east::

  < u_bar_index.g_short_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 196560 12960 ) N ;
  > u_bar_index.g_short_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 150560 12960 ) N ;
  < u_glyph_index.g_bank\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 240192 12960 ) N ;
  > u_glyph_index.g_bank\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 240192 12960 ) FN ;

You repeat it with ``CHECK_DEF=`` naming the damaged file, as in
``flow/flow.mk``. The check exited 1 and reported::

  FAIL 18 macros legal
       u_bar_index.g_bar_bank\[0\].u_sram.u_macro overlaps u_bar_index.g_short_bank\[0\].u_sram.u_macro
  FAIL macro zones, stacks and pin sides
       u_bar_index.g_short_bank\[0\].u_sram.u_macro at x 150.560 to 167.280 lies outside zone bar_index (165.702 to 214.375)
       u_bar_index.g_short_bank\[1\].u_sram.u_macro does not stand on u_bar_index.g_short_bank\[0\].u_sram.u_macro in its stack
       u_glyph_index.g_bank\[2\].u_sram.u_macro is MY, its pins must face west (R0)
  FAIL keep-outs of 1.00 um around the macros
       PHY_EDGE_ROW_100_5_Right_7152 stands in the keep-out of u_bar_index.g_short_bank\[0\].u_sram.u_macro
       ... and 7748 more
  floorplan check: 6 passed, 3 failed

======================================== ========== ========
check                                    placed DEF damaged
======================================== ========== ========
outline, aspect and margin               pass       pass
utilization                              pass       pass
macros legal (placed, upright, on grid,  pass       fail
inside the core, apart)
zones, stacks and pin sides              pass       fail
keep-outs                                pass       fail
pin edges                                pass       pass
routing layers                           pass       pass
supplies and macro feeds                 pass       pass
scan flops                               pass       pass
======================================== ========== ========

The moved macro still lies over the M5 straps and their M4 vias of the bar
bank that it overlaps, so the supply check passed on it. A second copy of the
placed DEF lost the global connection of VDD, the ``( * VDD )`` of its
special net::

  < - VDD ( PIN VDD ) ( * VDD ) + USE POWER
  > - VDD ( PIN VDD ) + USE POWER

On that copy the supply check alone failed, and the check exited 1::

  FAIL supplies connected, macros fed from M5
       PHY_EDGE_ROW_0_Left_709/VDD is unconnected
       PHY_EDGE_ROW_0_Right_0/VDD is unconnected
  floorplan check: 8 passed, 1 failed
