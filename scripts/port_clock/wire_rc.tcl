# ----------------------------------------------------------------------------
# wire_rc.tcl  Port tree arrivals on estimated and extracted wires
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(WIRE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set block  [ord::get_db_block]

source [file join [file dirname [info script]] .. .. flow tau_top port_branches.tcl]

# Port registers by branch, from each branch net down through its buffers
set branches [lsort -dictionary [lmap inst [port_branches $block] {$inst getName}]]
foreach branch $branches {
  set sinks($branch) [branch_sinks [$block findInst $branch]]
  puts "$branch: [llength $sinks($branch)] registers"
}

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin $::corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Global route guides of the branch nets by layer
set guide_lines {}
foreach branch $branches {
  set name [[[$block findInst $branch] findITerm Y] getNet]
  set lengths {}
  foreach guide [$name getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set text {}
  dict for {layer length} $lengths {
    lappend text [format "%s %.1f" $layer [expr {$length / double([$block getDbUnitsPerMicron])}]]
  }
  lappend guide_lines "guides of [$name getName] (um): [join $text {, }]"
}

# Arrivals, estimated then extracted
# The estimate is set as the tree stage sets it (cts_pre.tcl), so the two
# lines differ by the wire models alone.
set out [open $::env(WIRE_OUT) w]
puts $out [join $guide_lines \n]
foreach source {estimated extracted} {
  if {$source eq "estimated"} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(RESULTS_DIR)/$::env(WIRE_SPEF)
  }
  set mean [mean_clock_arrival clk_core]
  set line [format "%s %s: core mean %.1f" $corner $source $mean]
  foreach branch $branches {
    append line [format ", %s A %+.1f, sinks %+.1f" $branch \
      [expr {[rise_arrival $branch/A $corner] - $mean}] [expr {[mean_of $sinks($branch)] - $mean}]]
  }
  puts $out $line
  puts $line
}
close $out
