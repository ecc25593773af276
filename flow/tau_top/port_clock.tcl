# ----------------------------------------------------------------------------
# port_clock.tcl  Clock tree of the lane port stages
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival of clk_core, so every port
# register must be clocked close to that mean. The core tree balances them
# only coarsely against its gated branches, so the port registers get a tree
# of their own. Its root stands beside the clock multiplexer and drives one
# branch buffer for each edge, placed amid that edge's port stages: the west
# edge (current lanes) and the south edge (map lanes). The tree builder
# balances each branch over its edge's registers alone. The earlier branch
# is then delayed to the later one, and the root is driven from the core
# tree net, near it, whose arrival brings the port registers to the mean at
# the slow and fast corners.

set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]
set corners $::env(CORNERS)
set buffer_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
set ::port_clock_delays 0
dict set edge_of cur west
dict set edge_of map south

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

# Buffers and the tree builder's inverters
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match -nocase "*buf*" $name] || [string match INV* $name]}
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

# Delays an input until the gap that the command measure returns is least:
# one cell gives the step, the count that the step asks for follows at
# once, and single cells settle the rest. Returns the count and the gap.
proc delay_input {input measure} {
  set gap [{*}$measure]
  if {$gap >= 0} {
    return [list 0 $gap]
  }
  add_delay_cell $input
  estimate_parasitics -placement
  set after [{*}$measure]
  set step [expr {$after - $gap}]
  if {$step <= 0 || abs($after) >= abs($gap)} {
    remove_delay_cell $input
    estimate_parasitics -placement
    return [list 0 $gap]
  }
  set count [expr {1 + max(0, int(round(-$after / $step)))}]
  for {set index 1} {$index < $count} {incr index} {
    add_delay_cell $input
  }
  estimate_parasitics -placement
  set gap [{*}$measure]
  while {$gap < -$step / 2} {
    add_delay_cell $input
    incr count
    estimate_parasitics -placement
    set gap [{*}$measure]
  }
  while {$gap > $step / 2 && $count > 0} {
    remove_delay_cell $input
    incr count -1
    estimate_parasitics -placement
    set gap [{*}$measure]
  }
  return [list $count $gap]
}

# ============================================================================
# Port stage sinks
# ============================================================================
# cts_pre.tcl cut the clock pins in ::port_clock_sinks.
set registers {west {} south {}}
foreach entry $::port_clock_sinks {
  lassign $entry name direction
  dict lappend registers [dict get $edge_of $direction] "$name/CLK"
}
set ::port_clock_registers $registers

# Branch points at the middle of each edge's stages, on the sink nearest it
set sums {west {0 0 0} south {0 0 0}}
foreach entry $::port_clock_sinks {
  lassign $entry name direction
  lassign [[$block findInst $name] getLocation] x y
  set edge [dict get $edge_of $direction]
  lassign [dict get $sums $edge] sum_x sum_y count
  dict set sums $edge [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}
foreach edge {west south} {
  lassign [dict get $sums $edge] sum_x sum_y count
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  set best 1e18
  foreach entry $::port_clock_sinks {
    if {[dict get $edge_of [lindex $entry 1]] ne $edge} {
      continue
    }
    lassign [[$block findInst [lindex $entry 0]] getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      dict set branch_at $edge [list $x $y]
    }
  }
}

# Core tree root
# The net behind the clock multiplexer, reached from the clock port through
# the cells that stand alone on each net before the first tree buffer.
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
lassign [[[$core_net getFirstOutput] getInst] getLocation] root_x root_y
set candidates [tree_nets $core_net]

# ============================================================================
# Root, trunk and branches
# ============================================================================
set root [odb::dbInst_create $block $buffer_master port_clock_root]
set root_net [odb::dbNet_create $block port_clock]
$root_net setSigType CLOCK
[$root findITerm A] connect $core_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

set tree_nets [list [$root_net getName]]
foreach edge {west south} {
  set branch [odb::dbInst_create $block $buffer_master port_clock_$edge]
  set net [odb::dbNet_create $block port_clock_${edge}_tree]
  $net setSigType CLOCK
  [$branch findITerm A] connect $root_net
  [$branch findITerm Y] connect $net
  $branch setLocation {*}[dict get $branch_at $edge]
  $branch setPlacementStatus PLACED
  lappend tree_nets [$net getName]
  dict set branch_of $edge $branch
}

# Registers on their branch
foreach entry $::port_clock_sinks {
  lassign $entry name direction
  [[$block findInst $name] findITerm CLK] connect [$block findNet port_clock_[dict get $edge_of $direction]_tree]
}

clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $tree_nets
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Branch balance
# ============================================================================
# Mean west arrival less mean south arrival, over the corners
proc branch_gap {} {
  set gap 0.0
  foreach corner $::env(CORNERS) {
    set gap [expr {$gap + [mean_arrival [dict get $::port_clock_registers west] $corner] \
                        - [mean_arrival [dict get $::port_clock_registers south] $corner]}]
  }
  return [expr {$gap / [llength $::env(CORNERS)]}]
}

set gap [branch_gap]
if {$gap > 0} {
  set early south
  set measure {expr -[branch_gap]}
} else {
  set early west
  set measure branch_gap
}
lassign [delay_input [[dict get $branch_of $early] findITerm A] $measure] cells after
utl::info FLW 983 [format "Port branch %s delayed by %d cells: gap %.1f ps, then %.1f ps." \
  $early $cells [expr {abs($gap)}] [expr {abs($after)}]]

# ============================================================================
# Root tap
# ============================================================================
# The tree below the root stays as built, so its latency from the root's
# input is kept, and the root moves to the core tree net whose arrival
# brings the port registers nearest the mean at both corners. Only nets
# driven within PORT_CLOCK_TAP_RANGE of the root are taken (twice that, and
# so on, where none is), so the root's input wire stays short.
set all_ports [concat [dict get $registers west] [dict get $registers south]]
foreach corner $corners {
  set mean($corner)  [mean_clock_arrival clk_core $corner]
  set below($corner) [expr {[mean_arrival $all_ports $corner] - [rise_arrival port_clock_root/A $corner]}]
}
set range [expr {$::env(PORT_CLOCK_TAP_RANGE) * $micron}]
set near {}
while {![llength $near]} {
  foreach net $candidates {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) <= $range} {
      lappend near $net
    }
  }
  set range [expr {2 * $range}]
}
set best 1e18
foreach net $near {
  set driver [$net getFirstOutput]
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  # A net behind an odd number of inverters has no rising clk_core edge.
  set worst 0.0
  foreach corner $corners {
    if {[catch {rise_arrival $pin $corner} arrival]} {
      set worst 1e18
      break
    }
    set off [expr {$arrival + $below($corner) - $mean($corner)}]
    set worst [expr {max($worst, abs($off))}]
  }
  if {$worst < $best} {
    set best $worst
    set tap $net
  }
}
[$root findITerm A] disconnect
[$root findITerm A] connect $tap
estimate_parasitics -placement

# Port registers against the core mean, over the corners; what the tap
# leaves early is made up with delay cells ahead of the root.
proc root_gap {} {
  set ports [concat [dict get $::port_clock_registers west] [dict get $::port_clock_registers south]]
  set gap 0.0
  foreach corner $::env(CORNERS) {
    set gap [expr {$gap + [mean_arrival $ports $corner] - [mean_clock_arrival clk_core $corner]}]
  }
  return [expr {$gap / [llength $::env(CORNERS)]}]
}
lassign [delay_input [$root findITerm A] root_gap] cells after
set_dont_touch [get_cells {port_clock_root port_clock_west port_clock_south port_clock_delay_*}]

set offsets {}
foreach corner $corners {
  set core [mean_clock_arrival clk_core $corner]
  foreach edge {west south} {
    lappend offsets [format "%s %s %+.1f" $corner $edge [expr {[mean_arrival [dict get $registers $edge] $corner] - $core}]]
  }
}
utl::info FLW 984 [format "Port root on %s (%d nets within %.0f um), %d delay cells; branch means against the core mean (ps): %s." \
  [$tap getName] [llength $near] [expr {$range / 2.0 / $micron}] $cells [join $offsets {, }]]
