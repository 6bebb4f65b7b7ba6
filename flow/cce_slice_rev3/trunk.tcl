# Clock trunk of revision 3

# Name the clock trunk nets, those that drive no register or memory
# A memory gate's clock pin counts as a tap, so a net that feeds buffers and
# memory gates stays on the trunk layers with the rest of its level.
proc memory_trunk_nets {} {
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set is_leaf 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![memory_gate [$pin getInst]])} {
        set is_leaf 1
        break
      }
    }
    if {!$is_leaf} {
      lappend trunk_nets [$net getName]
    }
  }
  return $trunk_nets
}

# Tell whether an instance is a memory gate, a clock gate whose output drives a macro's clock pin
proc memory_gate {inst} {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach pin [$output getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
