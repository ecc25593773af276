# ----------------------------------------------------------------------------
# cts_post.tcl  Macros on the register tree, then timing repair
# ----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own, driven from its tree
# MACRO_CLOCK_LEVELS buffer levels above the leaf buffer nearest to it, so the
# macro is clocked about one level ahead of its neighbouring registers. The
# early edge serves hold into the macro pins, which would otherwise take
# several delay buffers on each input. The buffer stands beside the driver of
# that net, so the net sees one small input and keeps the timing that the tree
# was balanced for; the buffer drives the wire to the macro.

set block [ord::get_db_block]

# Buffers of one tree, from its root net down, stopping at clock gates
proc tree_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match -nocase "*buf*" [$master getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        lappend found [list $inst $net $out]
        lappend next $out
      }
    }
    set nets $next
  }
  return $found
}

# A leaf drives at least one pin that is not a buffer input
proc is_leaf {out} {
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match -nocase "*buf*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Macro clock pins
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set joined 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] - pin_x pin_y

  set best ""
  set best_distance 1e18
  foreach buffer [tree_buffers $root] {
    lassign $buffer leaf input output
    if {![is_leaf $output]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $input
    }
  }
  if {$best eq ""} {
    set best $root
  }

  # Climb further towards the root
  for {set level 1} {$level < $::env(MACRO_CLOCK_LEVELS)} {incr level} {
    set driver [$best getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set best [$input getNet]
  }
  set driver [$best getFirstOutput]
  if {$driver eq "NULL"} {
    $iterm connect $best
  } else {
    # Buffers hung from one driver go to rows 1.08 um apart, alternately above
    # and below it. Left at the driver, up to six of them shared a few
    # microns of one supply rail pair and set the slice's worst static drop.
    set driver_inst [$driver getInst]
    set hung [expr {[info exists macro_buffers_hung($driver_inst)] ? $macro_buffers_hung($driver_inst) : 0}]
    set macro_buffers_hung($driver_inst) [expr {$hung + 1}]
    set offset [expr {($hung / 2 + 1) * ($hung % 2 ? -1 : 1) * round(1.08 * [$block getDbUnitsPerMicron])}]
    lassign [$driver_inst getLocation] x y
    set y [expr {$y + $offset}]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$joined"]
    set net [odb::dbNet_create $block "macro_clock_$joined"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
  }
  incr joined
}
puts "Macro clock pins joined to the register tree: $joined"

# ============================================================================
# Related clocks
# ============================================================================
# CLOCK_BALANCE names pairs {early late} of clocks that are timed as
# synchronous. The tree of the early clock is delayed at its root by a chain
# of buffers until its registers' mean arrival meets that of the late clock.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "-INF" || $arrival eq "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 971 "Clock $clock reaches no register."
  }
  return [expr {$total / $count}]
}

# Puts a chain of buffers ahead of every sink of a net; returns the chain's
# last net.
proc delay_clock_net {block root master steps} {
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  lassign [[[lindex $sinks 0] getInst] getLocation] x y
  set drive $root
  for {set step 0} {$step < $steps} {incr step} {
    set index [incr ::clock_delay_cells]
    set buffer [odb::dbInst_create $block $master "clock_delay_$index"]
    set net [odb::dbNet_create $block "clock_delay_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $drive
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set drive $net
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $drive
  }
  return $drive
}

set ::clock_delay_cells 0
if {[info exists ::env(CLOCK_BALANCE)]} {
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  foreach {early late} $::env(CLOCK_BALANCE) {
    set target [mean_register_arrival $late]
    set start  [mean_register_arrival $early]
    set port   [lindex [get_ports [get_property [get_clocks $early] sources]] 0]
    set root   [[$block findBTerm [get_name $port]] getNet]
    set end    [delay_clock_net $block $root $delay_master 1]
    estimate_parasitics -placement
    set step  [expr {[mean_register_arrival $early] - $start}]
    set steps [expr {int(round(($target - $start) / $step)) - 1}]
    if {$steps > 0} {
      set end [delay_clock_net $block $end $delay_master $steps]
      estimate_parasitics -placement
    }
    utl::info FLW 972 [format "Clock %s delayed by %d cells: mean arrival %.1f against %.1f of %s." \
      $early [expr {$steps + 1}] [mean_register_arrival $early] $target $late]
  }
  set_dont_touch [get_cells clock_delay_*]
}

# ============================================================================
# Timing repair against the built tree
# ============================================================================
# The port budgets count from the mean register arrival, so the SDC is read
# again now that the tree is final.
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(LANE_HOLD_DONT_USE)]} {
  # Hold at the lane inputs
  # A lane input's hold delay at FF costs about 2.5 times as much setup at
  # SS in an RVT buffer and about 1.7 times in an SLVT one, and the inputs
  # hold their whole window from one register at the mean (run r29: 4 RVT
  # hold buffers, 91 ps at FF and 230 ps at SS, ahead of lane 4's port).
  # Their nets are held out of the general repair, and a hold repair that
  # may not use the cells in LANE_HOLD_DONT_USE then mends them alone.
  set lane_inputs [get_ports $::env(ECO_LANE_INPUTS)]
  set lane_nets [get_nets -of_objects [get_fanout -from $lane_inputs -flat]]
  set_dont_touch $lane_nets
  repair_timing_helper
  unset_dont_touch $lane_nets
  set_dont_use $::env(LANE_HOLD_DONT_USE)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  unset_dont_use $::env(LANE_HOLD_DONT_USE)
  set_dont_use $::env(DONT_USE_CELLS)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
