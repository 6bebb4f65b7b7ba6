# SLVT share check

source flow/setup.tcl

# Read the layout named by SHARE_DEF, the final one by default
if {[info exists ::env(SHARE_DEF)]} {
  set layout $::env(SHARE_DEF)
} else {
  set layout $build_dir/final/$design_top.def
}
read_def $layout

# Take the limit from SLVT_SHARE_MAX where the command line gives one
if {[info exists ::env(SLVT_SHARE_MAX)]} {
  set share_max $::env(SLVT_SHARE_MAX)
} else {
  set share_max $slvt_share_max
}
puts "counting flavours in $layout"

# Count the standard cells by flavour
# Taps, fillers and decaps carry no logic and are left out of the count.
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
if {$total == 0} {
  puts "FAIL no standard cell in $layout"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%sVT %d of %d instances, %.1f%%" $flavour $count $total [expr {100.0 * $count / $total}]]
}

# Judge the SLVT share
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $share_max} {
  puts [format "FAIL SLVT share %.2f%% over %.2f%%" [expr {100 * $share}] [expr {100 * $share_max}]]
  exit 1
}
puts [format "PASS SLVT share %.2f%% within %.2f%%" [expr {100 * $share}] [expr {100 * $share_max}]]
