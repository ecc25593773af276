# ----------------------------------------------------------------------------
# port_clock.tcl  Clock tree of the lane port stages
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival of clk_core, so every port
# register must be clocked close to that mean at every corner. Each lane's
# port stage in each direction gets a branch of its own: a buffer amid the
# stage's registers, with those registers as its only sinks, balanced among
# them by the tree builder. A tap buffer beside a core tree net feeds the
# branch, through delay cells where the tap leaves it early. The branches
# are of the core tree's threshold voltage, so that they scale with it from
# FF to SS. A single tree from one root beside the clock multiplexer, in
# SLVT, came 60 ps before the core mean at SS and 5 ps after it at FF (run
# r25); in RVT it came 40 ps late at both corners, since its trunk crossed
# the die (run r26).

set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]
set corners $::env(CORNERS)
set buffer_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
set ::port_clock_delays 0

# Rise arrival of a pin at one corner, midway between early and late
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  if {![regexp {\(clk_core \^\) r ([0-9][0-9.]*):([0-9][0-9.]*)} $text -> early late]} {
    utl::error FLW 981 "No clk_core arrival at $pin."
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Buffers and the tree builder's inverters, CKINVDC among them
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match -nocase "*buf*" $name] || [string match -nocase "*inv*" $name]}
}

# Nets of a tree from its root net down, stopping at clock gates
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Puts a delay cell ahead of an input; returns the cell
proc add_delay_cell {input} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  set name [format "port_clock_delay_%d" [incr ::port_clock_delays]]
  set cell [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$cell findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$cell findITerm Y] connect $net
  lassign [[$input getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Takes the delay cell next to an input out again
proc remove_delay_cell {input} {
  set cell [[[$input getNet] getFirstOutput] getInst]
  set net  [$input getNet]
  $input disconnect
  $input connect [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# Moves a tap buffer onto a core tree net, beside the net's driver, and lays
# the repeaters of its wire again
proc move_tap {tap_buffer net} {
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $tap_buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $tap_buffer setPlacementStatus PLACED
  lay_feed $tap_buffer
}

# ============================================================================
# Repeaters of a tap's wire
# ============================================================================
# A tap buffer 200 um from its branch drove the wire alone (lanes 0 and 4 in
# run r29): its delay, 72 ps at FF and 88 ps at SS, was mostly the wire's,
# which grows far less from FF to SS than a cell's. That branch therefore
# came early at SS and late at FF against the core mean, which is mostly
# cells, and the current-lane inputs behind it missed setup at SS and hold
# at FF at once; the sign-off extraction also read that one wire 15 ps
# slower than the flow's. Repeaters every PORT_CLOCK_REPEAT_SPAN along the
# wire's path keep each piece short, so that the branch is cells like the
# core tree. The path is the L of the two from the tap to the branch that
# crosses less of the slices, and a repeater that would stand on a slice or
# in the notch moves to the nearest edge outside it.

# Boxes placement cannot use: each slice with its halo, and the notch
set ::port_clock_keepout {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($::env(PORT_CLOCK_KEEPOUT) * $micron)}]
    lappend ::port_clock_keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set die_box [$block getDieArea]
lassign $::env(PORT_CLOCK_NOTCH) notch_x notch_y
lappend ::port_clock_keepout [list [expr {round($notch_x * $micron)}] [expr {round($notch_y * $micron)}] \
                                  [$die_box xMax] [$die_box yMax]]

# Length of a segment inside the keep-out boxes
proc blocked_length {x0 y0 x1 y1} {
  set length 0
  foreach box $::port_clock_keepout {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1} {
      if {$y0 > $by0 && $y0 < $by1} {
        set length [expr {$length + max(0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
      }
    } elseif {$x0 > $bx0 && $x0 < $bx1} {
      set length [expr {$length + max(0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
    }
  }
  return $length
}

# A point moved out of any keep-out box to its nearest edge
proc outside {x y} {
  foreach box $::port_clock_keepout {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set moves [list [list [expr {$x - $bx0}] $bx0 $y] [list [expr {$bx1 - $x}] $bx1 $y] \
                      [list [expr {$y - $by0}] $x $by0] [list [expr {$by1 - $y}] $x $by1]]
      if {$by1 >= [[[ord::get_db_block] getDieArea] yMax]} {
        set moves [lrange $moves 0 2]
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] _ x y
    }
  }
  return [list $x $y]
}

proc lay_feed {tap_buffer} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(PORT_CLOCK_REPEATER)]

  # Repeaters laid before come out
  set net [[$tap_buffer findITerm Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match port_clock_feed_* [$first getName]]} {
      break
    }
    set out_net [[$first findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $out_net
  }

  # Path to the first cell downstream
  set input [lindex $loads 0]
  lassign [$tap_buffer getLocation] x0 y0
  lassign [[$input getInst] getLocation] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / ($::env(PORT_CLOCK_REPEAT_SPAN) * $micron))) - 1}]
  if {$count < 1} {
    return
  }
  set x_first [expr {[blocked_length $x0 $y0 $x1 $y0] + [blocked_length $x1 $y0 $x1 $y1]}]
  set y_first [expr {[blocked_length $x0 $y0 $x0 $y1] + [blocked_length $x0 $y1 $x1 $y1]}]
  set tap_name [string range [$tap_buffer getName] 15 end]

  # Laid from the branch end back to the tap, each ahead of the last
  for {set index $count} {$index >= 1} {incr index -1} {
    set walk [expr {$length * $index / ($count + 1)}]
    set dx [expr {abs($x1 - $x0)}]
    set sx [expr {$x1 >= $x0 ? 1 : -1}]
    set sy [expr {$y1 >= $y0 ? 1 : -1}]
    set dy [expr {abs($y1 - $y0)}]
    if {$x_first <= $y_first} {
      if {$walk <= $dx} {
        set point [list [expr {$x0 + $sx * $walk}] $y0]
      } else {
        set point [list $x1 [expr {$y0 + $sy * ($walk - $dx)}]]
      }
    } else {
      if {$walk <= $dy} {
        set point [list $x0 [expr {$y0 + $sy * $walk}]]
      } else {
        set point [list [expr {$x0 + $sx * ($walk - $dy)}] $y1]
      }
    }
    set name "port_clock_feed_${tap_name}_$index"
    set cell [odb::dbInst_create $block $master $name]
    set feed [odb::dbNet_create $block ${name}_net]
    $feed setSigType CLOCK
    [$cell findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $feed
    [$cell findITerm Y] connect $feed
    $cell setLocation {*}[outside {*}[lmap value $point {expr {round($value)}}]]
    $cell setPlacementStatus PLACED
    set input [$cell findITerm A]
  }
}

# ============================================================================
# Port stage sinks
# ============================================================================
# cts_pre.tcl cut the clock pins in ::port_clock_sinks. One branch serves one
# lane in one direction.
set registers {}
foreach entry $::port_clock_sinks {
  lassign $entry name direction
  if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    utl::error FLW 985 "No lane in the port stage register $name."
  }
  dict lappend registers "${direction}_$lane" $name
}
set ::port_clock_registers {}
dict for {group names} $registers {
  dict set ::port_clock_registers $group [lmap name $names {string cat $name /CLK}]
}

# Core tree
# The net behind the clock multiplexer, reached from the clock port through
# the cells that stand alone on each net before the first tree buffer, and
# every buffered net below it.
set port [lindex [get_property [get_clocks clk_core] sources] 0]
set core_net [[$block findBTerm [get_name $port]] getNet]
for {set hop 0} {$hop < 4} {incr hop} {
  set loads {}
  foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
    break
  }
  set core_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
# Only nets with a rising clk_core edge can be tapped; a net behind an odd
# number of inverters has none.
set candidates {}
foreach net [tree_nets $core_net] {
  set driver [$net getFirstOutput]
  if {![catch {rise_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [lindex $corners 0]}]} {
    lappend candidates $net
  }
}

# ============================================================================
# Branches
# ============================================================================
# A branch buffer stands on the register nearest the middle of its stage and
# starts on the core tree net driven nearest to it. Started on the root net,
# the branches loaded that net across the die, and its slew made every
# branch's own latency read about 150 ps too long at SS.
set tree_nets {}
dict for {group names} $registers {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $names]}]
  set middle_y [expr {$sum_y / [llength $names]}]
  set best 1e18
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      set at [list $x $y]
    }
  }

  set branch [odb::dbInst_create $block $buffer_master port_clock_$group]
  set net [odb::dbNet_create $block port_clock_${group}_tree]
  $net setSigType CLOCK
  set nearest 1e18
  foreach candidate $candidates {
    lassign [[[$candidate getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set start $candidate
    }
  }
  [$branch findITerm Y] connect $net
  $branch setLocation {*}$at
  $branch setPlacementStatus PLACED

  # A tap buffer beside the tapped net's driver carries the branch's wire,
  # so that the core tree net sees one short load. Tapped straight, the long
  # wires slowed the core tree's buffers and with them other branches by up
  # to 50 ps at SS (run r27).
  set tap_buffer [odb::dbInst_create $block $buffer_master port_clock_tap_$group]
  set feed [odb::dbNet_create $block port_clock_tap_${group}_net]
  $feed setSigType CLOCK
  [$tap_buffer findITerm Y] connect $feed
  [$branch findITerm A] connect $feed
  move_tap $tap_buffer $start
  dict set tap_buffer_of $group $tap_buffer
  foreach name $names {
    [[$block findInst $name] findITerm CLK] connect $net
  }
  lappend tree_nets [$net getName]
  dict set branch_of $group $branch
  dict set branch_at $group $at
}

clock_tree_synthesis {*}$::env(CTS_ARGS) -buf_list $::env(PORT_CLOCK_TREE_CELLS) \
  -root_buf $::env(PORT_CLOCK_BUFFER) -clk_nets $tree_nets
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Taps and delays
# ============================================================================
# Each branch keeps its latency from the tapped net and gets a number of
# delay cells ahead of it. The core mean is mostly registers behind clock
# gates and grows more from FF to SS than a branch of buffers and wire does,
# while a delay cell grows more than either, so a tap and a count of delay
# cells can bring a branch to the mean at both corners. For every core tree
# net driven within PORT_CLOCK_TAP_RANGE of the branch, the count that leaves
# the least worst offset over the corners is found. The range doubles, twice
# at most, while the best leaves more than PORT_CLOCK_OFFSET_GOAL. The nets
# that score best, with PORT_CLOCK_WIRE_WEIGHT ps for each micron of wire,
# are tried on the branch, because the estimate leaves out the tap buffer's
# wire: a tap 500 um away read 340 ps more at SS than estimated (run r27).
foreach corner $corners {
  set mean($corner) [mean_clock_arrival clk_core $corner]
}

# The core mean is taken afresh only where asked, since it reads every
# register of the die.
proc group_offset {group corner {core ""}} {
  if {$core eq ""} {
    set core [mean_clock_arrival clk_core $corner]
  }
  expr {[mean_arrival [dict get $::port_clock_registers $group] $corner] - $core}
}

# Count of delay cells, from low to forty, that gives the least worst offset
proc best_count {offsets steps {low 0}} {
  set best_count 0
  set best_worst 1e18
  for {set count $low} {$count <= 40} {incr count} {
    set worst 0.0
    foreach offset $offsets step $steps {
      set worst [expr {max($worst, abs($offset + $count * $step))}]
    }
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_count $count
    }
  }
  return [list $best_count $best_worst]
}

# Offsets less each direction's aim at each corner. A lane input has its
# whole window from the reference register at the mean: hold at FF wants the
# port registers early and setup at SS wants them late, and the outputs of
# the map ports want them early at SS. PORT_CLOCK_AIM_CUR and
# PORT_CLOCK_AIM_MAP give the aim in ps at each corner of CORNERS.
proc aimed {group offsets} {
  set aims $::env(PORT_CLOCK_AIM_[string toupper [lindex [split $group _] 0]])
  lmap offset $offsets aim $aims {expr {$offset - $aim}}
}

set goal [expr {$::env(PORT_CLOCK_OFFSET_GOAL)}]
dict for {group branch} $branch_of {
  set input [$branch findITerm A]

  # One delay cell's step at each corner
  foreach corner $corners {
    set mean($corner) [mean_clock_arrival clk_core $corner]
  }
  set before [lmap corner $corners {group_offset $group $corner $mean($corner)}]
  add_delay_cell $input
  estimate_parasitics -placement
  set steps [lmap corner $corners offset $before {expr {[group_offset $group $corner $mean($corner)] - $offset}}]
  dict set ::port_clock_steps $group $steps
  remove_delay_cell $input
  estimate_parasitics -placement

  # Latency below the tapped net's driver, tap buffer and its wire included
  set tap_buffer [dict get $tap_buffer_of $group]
  set start_driver [[[$tap_buffer findITerm A] getNet] getFirstOutput]
  set start_pin "[[$start_driver getInst] getName]/[[$start_driver getMTerm] getName]"
  set below {}
  foreach corner $corners {
    dict set below $corner [expr {[mean_arrival [dict get $::port_clock_registers $group] $corner] \
                                  - [rise_arrival $start_pin $corner]}]
  }
  lassign [dict get $branch_at $group] branch_x branch_y
  set range [expr {$::env(PORT_CLOCK_TAP_RANGE) * $micron}]
  set best 1e18
  set scored {}
  for {set round 0} {$round < 3 && $best > $goal} {incr round} {
    foreach net $candidates {
      set driver [$net getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
      if {$distance > $range || [lsearch -exact -index 2 $scored $net] >= 0} {
        continue
      }
      set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      set offsets [lmap corner $corners {expr {[rise_arrival $pin $corner] + [dict get $below $corner] - $mean($corner)}}]
      lassign [best_count [aimed $group $offsets] $steps] count worst
      set best [expr {min($best, $worst)}]
      lappend scored [list [expr {$worst + $::env(PORT_CLOCK_WIRE_WEIGHT) * $distance / double($micron)}] $count $net]
    }
    set range [expr {2 * $range}]
  }
  if {![llength $scored]} {
    utl::error FLW 986 "No core tree net to tap for port branch $group."
  }

  # Trials
  set best 1e18
  foreach entry [lrange [lsort -real -index 0 $scored] 0 [expr {$::env(PORT_CLOCK_TAP_TRIALS) - 1}]] {
    set net [lindex $entry 2]
    move_tap $tap_buffer $net
    estimate_parasitics -placement
    set offsets [lmap corner $corners {group_offset $group $corner $mean($corner)}]
    lassign [best_count [aimed $group $offsets] $steps] count worst
    if {$worst < $best} {
      set best $worst
      set tap $net
      set tap_count $count
    }
  }
  move_tap $tap_buffer $tap
  for {set index 0} {$index < $tap_count} {incr index} {
    add_delay_cell $input
  }
  estimate_parasitics -placement

  # The tap's wire moves the branch a little: one cell more or less where
  # that leaves less
  set cells $tap_count
  set offsets [aimed $group [lmap corner $corners {group_offset $group $corner}]]
  lassign [best_count $offsets $steps] change worst
  for {set index 0} {$index < $change} {incr index} {
    add_delay_cell $input
    incr cells
  }
  if {$change == 0 && $cells > 0} {
    set fewer [lmap offset $offsets step $steps {expr {$offset - $step}}]
    set worst_now   [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    set worst_fewer [tcl::mathfunc::max {*}[lmap offset $fewer {expr {abs($offset)}}]]
    if {$worst_fewer < $worst_now} {
      remove_delay_cell $input
      incr cells -1
    }
  }
  estimate_parasitics -placement

  set report {}
  foreach corner $corners {
    lappend report [format "%s %+.1f" $corner [group_offset $group $corner]]
  }
  utl::info FLW 984 [format "Port branch %s on %s (%d nets scored), %d delay cells; against the core mean (ps): %s." \
    $group [$tap getName] [llength $scored] $cells [join $report {, }]]
}
set_dont_touch [get_cells {port_clock_* port_clock_delay_*}]
set ::port_clock_branches $branch_of

# ============================================================================
# Trim
# ============================================================================
# Timing repair and legalization after the tree move the branches by up to
# 20 ps at SS (run r28), so cts_post.tcl calls this once they are done: each
# branch gains or loses the delay cells ahead of it that leave the least
# worst offset over the corners.
proc port_clock_trim {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set mean($corner) [mean_clock_arrival clk_core $corner]
  }
  dict for {group branch} $::port_clock_branches {
    set input [$branch findITerm A]
    set cells 0
    set net [$input getNet]
    while {[string match port_clock_delay_* [[[$net getFirstOutput] getInst] getName]]} {
      incr cells
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set offsets [lmap corner $::env(CORNERS) {group_offset $group $corner $mean($corner)}]
    lassign [best_count [aimed $group $offsets] [dict get $::port_clock_steps $group] [expr {-$cells}]] change worst
    unset_dont_touch [get_cells [$branch getName]]
    for {set index 0} {$index < $change} {incr index} {
      set_dont_touch [get_cells [[add_delay_cell $input] getName]]
    }
    for {set index 0} {$index < -$change} {incr index} {
      unset_dont_touch [get_cells [[[[$input getNet] getFirstOutput] getInst] getName]]
      remove_delay_cell $input
    }
    set_dont_touch [get_cells [$branch getName]]
    utl::info FLW 987 [format "Port branch %s trimmed by %+d delay cells: %s ps before, %.1f ps expected." \
      $group $change [join [lmap offset $offsets {format %+.1f $offset}] /] $worst]
  }
  detailed_placement
  estimate_parasitics -placement
}
