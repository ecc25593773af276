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

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp {\(clk_core \^\) r ([0-9][0-9.]*):([0-9][0-9.]*)} $text -> early late]} {
    utl::error FLW 986 "No clk_core arrival at $pin."
  }
  return [expr {($early + $late) / 2}]
}

# Port registers by branch, from each branch net down through its buffers
set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^port_clock_(cur|map)_\d+$} [$inst getName]]} {
    lappend branches [$inst getName]
  }
}
set branches [lsort -dictionary $branches]
foreach branch $branches {
  set sinks($branch) {}
  set nets [list [[[$block findInst $branch] findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks($branch) "[$inst getName]/CLK"
        }
      }
    }
    set nets $next
  }
  puts "$branch: [llength $sinks($branch)] registers"
}

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin]}]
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
      [expr {[rise_arrival $branch/A] - $mean}] [expr {[mean_of $sinks($branch)] - $mean}]]
  }
  puts $out $line
  puts $line
}
close $out
