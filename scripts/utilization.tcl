# Utilization and outline check

source flow/setup.tcl

# Read the floorplan, or the layout named by UTILIZATION_DEF
if {[info exists ::env(UTILIZATION_DEF)]} {
  set layout $::env(UTILIZATION_DEF)
} else {
  set layout $build_dir/floorplan/$design_top.def
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the aims from the command line's environment where it gives them
if {[info exists ::env(UTILIZATION_TARGET)]} {
  set core_utilization $::env(UTILIZATION_TARGET)
}
if {[info exists ::env(UTILIZATION_ASPECT)]} {
  set core_aspect $::env(UTILIZATION_ASPECT)
}
puts "checking $layout against [expr {100 * $core_utilization}]% at an aspect of $core_aspect"

# Sum the standard cells and macros, without taps and fill
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.3f x %.3f um, %.1f um2 of cells and macros" $core_width $core_height $used]

# Judge the utilization within a point, and the aspect within 1%
set failed 0
if {abs($utilization - $core_utilization) > 0.01} {
  puts [format "FAIL utilization %.2f%%, aim %.2f%% within a point" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
  incr failed
} else {
  puts [format "PASS utilization %.2f%%, aim %.2f%% within a point" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
  puts [format "FAIL aspect %.4f, aim %.4f within 1%%" $aspect $core_aspect]
  incr failed
} else {
  puts [format "PASS aspect %.4f, aim %.4f within 1%%" $aspect $core_aspect]
}
exit [expr {$failed > 0}]
