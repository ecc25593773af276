# ----------------------------------------------------------------------------
# port_branches.tcl  Port branch arrivals, for the ECO steps on the branches
# ----------------------------------------------------------------------------
# A port branch is a buffer named port_clock_cur_N or port_clock_map_N with
# one lane direction's port registers below it (port_clock.tcl).

# Rise arrival of a pin at one corner, midway between early and late
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  if {![regexp {\(clk_core \^\) r ([0-9][0-9.]*):([0-9][0-9.]*)} $text -> early late]} {
    utl::error FLW 961 "No clk_core arrival at $pin."
  }
  return [expr {($early + $late) / 2}]
}

# The 16 branch buffers, in the database's order
proc port_branches {block} {
  set branches {}
  foreach inst [$block getInsts] {
    if {[regexp {^port_clock_(cur|map)_\d+$} [$inst getName]]} {
      lappend branches $inst
    }
  }
  if {[llength $branches] != 16} {
    utl::error FLW 962 "Found [llength $branches] port branches, not 16."
  }
  return $branches
}

# Register clock pins below a branch buffer, and the buffers between
proc branch_tree {branch} {
  set sinks {}
  set buffers {}
  set nets [list [[$branch findITerm Y] getNet]]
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
          lappend buffers $inst
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks "[$inst getName]/CLK"
        }
      }
    }
    set nets $next
  }
  return [list $sinks $buffers]
}

proc branch_sinks {branch} {
  lindex [branch_tree $branch] 0
}
