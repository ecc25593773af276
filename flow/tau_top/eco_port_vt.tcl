# ----------------------------------------------------------------------------
# eco_port_vt.tcl  Threshold voltage of the port branches, on the open
#                  extraction
# ----------------------------------------------------------------------------
# Every register on a lane port path must be clocked within 5% of the period
# of the mean clk_core arrival at every corner. The first ECO pass trims the
# branches on the router's extraction, which puts them up to 17 ps earlier
# at SS than the sign-off extraction of the same layout (run r35: lane 2's
# current branch at +23 ps there and +42 ps in sign-off). This last step
# reads the finished layout with the open extraction (port_rc.tcl), which
# equals sign-off's, and takes cells of each branch that lies more than
# PORT_VT_LIMIT ps from the mean at a corner to the next faster threshold
# voltage, one cell at a time. A swap keeps the footprint and the pins, so
# no cell moves and no wire changes.
#
# The cells of a branch are its buffer, the tree below it and the buffers
# ahead of it that drive this branch alone. Each step takes the swap that
# leaves the branch's worst offset least, among those that keep the worst
# setup and hold slack at each corner, of the paths that start or end at
# the branch's registers, at or above the lesser of its value before the
# swap and PORT_VT_MARGIN ps. The session writes the swaps to PORT_VT_SWAPS.
#
# With PORT_VT_VERIFY set, the session instead reads that list and the
# layout before the swaps, under another mode's constraints (ECO_SDC), and
# stops with an error if the swaps take any of those slacks of a swapped
# branch below the same bound; it writes PORT_VT_VERIFIED when they don't.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] port_branches.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(PORT_VT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set corners $::env(CORNERS)
set limit   $::env(PORT_VT_LIMIT)
set margin  $::env(PORT_VT_MARGIN)

# Buffers ahead of a branch that drive it alone
proc branch_feed {branch} {
  set feed {}
  set inst $branch
  while {1} {
    set net [[$inst findITerm A] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend feed $inst
  }
  return $feed
}

# Lowest and highest offset from the mean at each corner, in corner order
proc branch_range {sinks} {
  set range {}
  foreach corner $::corners {
    set low 1e9
    set high -1e9
    foreach pin $sinks {
      set offset [expr {[rise_arrival $pin $corner] - $::mean($corner)}]
      set low  [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    lappend range $low $high
  }
  return $range
}

# How far the range reaches beyond the limit (negative when inside it)
proc range_excess {range} {
  set worst -1e9
  foreach {low high} $range {
    set worst [expr {max($worst, $high - $::limit, -$::limit - $low)}]
  }
  return $worst
}

# Worst setup and hold slack at each corner of the paths that start or end
# at the registers
proc register_slacks {registers} {
  set slacks {}
  foreach corner $::corners {
    foreach delay {max min} {
      set worst 1e9
      foreach side {-from -to} {
        foreach path [find_timing_paths -scene $corner -path_delay $delay $side $registers \
                        -group_path_count 1 -sort_by_slack] {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
      }
      lappend slacks $worst
    }
  }
  return $slacks
}

proc slacks_kept {after before} {
  foreach new $after old $before {
    if {$new < min($old, $::margin)} {
      return 0
    }
  }
  return 1
}

proc swap {inst master} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $master
  $inst setDoNotTouch $touch
}

# The same function and size at the next faster threshold voltage
proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return "[string range $master 0 end-[string length $from]]$to"
    }
  }
  return ""
}

proc format_list {values} {
  join [lmap value $values {format %+.1f $value}] /
}

set branches {}
foreach branch [port_branches $block] {
  lassign [branch_tree $branch] sinks buffers
  dict set branches [$branch getName] sinks $sinks
  dict set branches [$branch getName] cells [concat [list $branch] $buffers [branch_feed $branch]]
  dict set branches [$branch getName] registers \
    [get_cells [lmap pin $sinks {string map {[ \\[ ] \\]} [file dirname $pin]}]]
}

# ============================================================================
# Verification under another mode
# ============================================================================
if {[info exists ::env(PORT_VT_VERIFY)]} {
  set list [open $::env(RESULTS_DIR)/$::env(PORT_VT_SWAPS)]
  set swaps [split [string trim [read $list]] \n]
  close $list
  set touched [lsort -unique [lmap line $swaps {lindex $line 0}]]
  foreach name $touched {
    set before($name) [register_slacks [dict get $branches $name registers]]
  }
  foreach line $swaps {
    lassign $line name cell from to
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      utl::error FLW 996 "Swap list entry '$line' does not match the layout."
    }
    swap $inst $to
  }
  foreach name $touched {
    set after [register_slacks [dict get $branches $name registers]]
    utl::info FLW 997 [format "Port branch %s under %s: slacks %s ps before, %s ps after." \
      $name [file tail $::env(ECO_SDC)] [format_list $before($name)] [format_list $after]]
    if {![slacks_kept $after $before($name)]} {
      utl::error FLW 998 "The swaps of port branch $name lose slack under [file tail $::env(ECO_SDC)]."
    }
  }
  set done [open $::env(RESULTS_DIR)/$::env(PORT_VT_VERIFIED) w]
  puts $done "[llength $swaps] swaps kept every bound under [file tail $::env(ECO_SDC)]"
  close $done
  exit
}

# ============================================================================
# Swaps
# ============================================================================
foreach corner $corners {
  set mean($corner) [mean_clock_arrival clk_core $corner]
}
set swaps {}
dict for {name branch} $branches {
  set sinks [dict get $branch sinks]
  set registers [dict get $branch registers]
  set range [branch_range $sinks]
  set start $range
  while {[range_excess $range] > 0} {
    set before [register_slacks $registers]
    set best ""
    set best_excess [range_excess $range]
    foreach cell [dict get $branch cells] {
      set old [[$cell getMaster] getName]
      set new [faster $old]
      if {$new eq ""} {
        continue
      }
      swap $cell $new
      set excess [range_excess [branch_range $sinks]]
      set kept [slacks_kept [register_slacks $registers] $before]
      swap $cell $old
      if {$kept && $excess < $best_excess} {
        set best $cell
        set best_new $new
        set best_excess $excess
      }
    }
    if {$best eq ""} {
      break
    }
    lappend swaps [list $name [$best getName] [[$best getMaster] getName] $best_new]
    swap $best $best_new
    set range [branch_range $sinks]
  }
  utl::info FLW 999 [format "Port branch %s: offsets %s ps, after %d swaps %s ps (min/max at each corner)." \
    $name [format_list $start] [llength [lsearch -all -index 0 $swaps $name]] [format_list $range]]
}

set list [open $::env(RESULTS_DIR)/$::env(PORT_VT_SWAPS) w]
foreach line $swaps {
  puts $list $line
}
close $list
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
