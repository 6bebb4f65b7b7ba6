# Spare clusters placed with the compact design

# Find the design's scan flop master
# The spare flops take the flavour that most of the design's SDFHx1 flops have.
set flop_flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flop_flavours $flavour
  }
}
set flop_master SDFHx1_ASAP7_75t_[lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_flavours] 0]
progress "design flops by flavour: $flop_flavours, spares take $flop_master"

# Cluster content, largest cells first, as in the spare base
set cluster_kinds [list \
  flop0 $flop_master flop1 $flop_master \
  xor2 XOR2xp5_ASAP7_75t_L xnor2 XNOR2xp5_ASAP7_75t_L \
  aoi22 AOI22xp5_ASAP7_75t_L oai22 OAI22xp5_ASAP7_75t_L \
  and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L \
  nand2 NAND2xp5_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
  buf1 HB1xp67_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L \
  inv1 INVx1_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L \
  tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L]
foreach {kind master_name} $cluster_kinds {
  if {[$db findMaster $master_name] eq "NULL" || $master_name in $banned_cells} {
    error "spare $kind: $master_name is missing or banned"
  }
}

# Find the cluster targets on the spare base's grid
set column_pitch $spare_column_pitch
set grid_pitch $spare_grid_pitch
source eco/spare_grid.tcl

# Find the ungated core_clk net and the scan enable net
# The clock port's net feeds every ungated register before the tree is
# built, so a spare flop on it becomes an ordinary sink of the tree.
set clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set ungated 0
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
    incr ungated
  }
}
if {$ungated == 0} {
  error "no scan flop on [$clock_net getName], the net of port core_clk"
}
progress "[$clock_net getName] clocks $ungated scan flops, scan enable on [$enable_net getName]"

# Build the clusters
# Every cell of a cluster takes the free sites nearest its target and is
# locked there. Each gate input and each flop's D is tied to the cluster's
# TIELO. A flop's SI takes its own QN until the chains are stitched.
set spare_rows {}
set cluster 0
foreach target $targets {
  lassign $target zone target_x target_y
  set prefix [format "spare_c%02d" $cluster]
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  foreach {kind master_name} $cluster_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    take_sites $inst $target_x $target_y
    switch -glob $kind {
      tielo {
        [$inst findITerm L] connect $low
      }
      tiehi {
        [$inst findITerm H] connect $high
      }
      flop* {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        set loop [odb::dbNet_create $block ${prefix}_${kind}_scan_qn]
        [$inst findITerm QN] connect $loop
        [$inst findITerm SI] connect $loop
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }
    set box [$inst getBBox]
    lappend spare_rows [list ${prefix}_$kind $prefix $zone $kind $master_name \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  incr cluster
}
global_connect
progress "$cluster clusters of [expr {[llength $cluster_kinds] / 2}] cells placed and locked"

# Keep each cluster's tie nets whole
# Design repair otherwise gives every tied input a tie cell of its own,
# named after the spare, which leaves the spares off their cluster's ties.
set_dont_touch [get_nets {spare_c*_lo spare_c*_hi}]

# Write the spare table
set table [open $stage_dir/spares.tsv w]
puts $table [join {instance cluster zone kind master x_um y_um} "\t"]
foreach row $spare_rows {
  puts $table [join [lreplace $row 5 6 [format %.3f [lindex $row 5]] [format %.3f [lindex $row 6]]] "\t"]
}
close $table
