# Port budget reference

# Report the register clock pin that the port budgets count from, against the
# mean clock arrival of its clock at each corner
proc report_port_reference {} {
  if {![info exists ::core_outside] || [llength $::core_outside] != 4} {
    puts "port reference: the constraints named no reference pin"
    return
  }
  lassign $::core_outside - clock - pin
  foreach corner {ss ff} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no arrival of [get_full_name $pin] at $corner"
    }
    puts [format "port reference %s at %s: %.1f ps, mean arrival of %s %.1f ps" [get_full_name $pin] $corner \
      [expr {($early + $late) / 2}] $clock [mean_clock_arrival $clock $corner]]
  }
}
