# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop but the synchronizers' stages for its scan twin
# The instance keeps its name and nets, SE joins scan_en, and SI takes the
# flop's own QN until the chains are stitched by location, so that each QN
# already carries the load of a chain neighbour and no tie cell is added.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\W)u_sync\w*\W.*stage} $name]} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $connections QN]
  incr swapped
}
progress "swapped $swapped flops to scan flops, kept $kept synchronizer stages"
