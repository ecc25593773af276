# ----------------------------------------------------------------------------
# eco_port_clock.tcl  Port branch delays trimmed on the routed layout
# ----------------------------------------------------------------------------
# The tree stage sets each lane port branch against the core mean on
# placement parasitics, and routing then moved the branches by -33 to +22 ps
# at SS (run r28), which left two lanes more than 5% of the period early.
# The first ECO pass therefore trims the delay cells ahead of every branch
# once more, on the extracted layout, before its repair, which routes the
# changed nets with its own.

set block   [ord::get_db_block]
set corners $::env(CORNERS)
set master  [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

source [file join [file dirname [info script]] port_branches.tcl]

proc branch_offset {sinks corner core} {
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [rise_arrival $pin $corner]}]
  }
  expr {$total / [llength $sinks] - $core}
}

# ============================================================================
# Offsets and steps
# ============================================================================
foreach corner $corners {
  set mean($corner) [mean_clock_arrival clk_core $corner]
}
set branches [port_branches $block]

# One delay cell's step at each corner, read on one branch; the new cell's
# nets have no parasitics yet, so the step is the cell's alone.
set probe [lindex $branches 0]
set probe_sinks [branch_sinks $probe]
set before [lmap corner $corners {branch_offset $probe_sinks $corner $mean($corner)}]
$probe setDoNotTouch 0
set cell [odb::dbInst_create $block $master port_clock_trim_probe]
set net  [odb::dbNet_create $block port_clock_trim_probe_net]
$net setSigType CLOCK
set input [$probe findITerm A]
set feed [$input getNet]
[$cell findITerm A] connect $feed
$input disconnect
$input connect $net
[$cell findITerm Y] connect $net
$cell setLocation {*}[$probe getLocation]
$cell setPlacementStatus PLACED
set steps [lmap corner $corners offset $before {expr {[branch_offset $probe_sinks $corner $mean($corner)] - $offset}}]
$input disconnect
$input connect $feed
odb::dbInst_destroy $cell
odb::dbNet_destroy $net

# ============================================================================
# Trim
# ============================================================================
# Each branch gains or loses the delay cells that leave the least worst
# offset over the corners. New cells stand on the branch buffer and are
# legalized with every other cell locked.
set added {}
set trims 0
foreach branch $branches {
  set sinks [branch_sinks $branch]
  set offsets [lmap corner $corners {branch_offset $sinks $corner $mean($corner)}]
  set input [$branch findITerm A]

  # Delay cells ahead of the branch, nearest first
  set chain {}
  set net [$input getNet]
  while {[regexp {^port_clock_(delay|trim)_} [[[$net getFirstOutput] getInst] getName]]} {
    set inst [[$net getFirstOutput] getInst]
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }

  # A branch that is late against its aim at every corner with no delay
  # cell left moves its tap buffer up the core tree, onto nets that carry
  # the rising edge only, and delay cells then bring it back. A branch late
  # at one corner and early at the other stays: moving it up makes the
  # early corner worse. (Run r31 first moved one tap past a buffer behind
  # an inverter, onto the falling edge.)
  set aims $::env(PORT_CLOCK_AIM_[string toupper [string range [$branch getName] 11 13]])
  set tap_buffer [$block findInst port_clock_tap_[string range [$branch getName] 11 end]]
  set moves 0
  while {![llength $chain] && [tcl::mathfunc::min {*}[lmap offset $offsets aim $aims {expr {$offset - $aim}}]] > $::env(ECO_CLOCK_LATE) && $moves < 4} {
    set net [[$tap_buffer findITerm A] getNet]
    set upstream $net
    for {set hop 0} {$hop < 2} {incr hop} {
      set driver [[$upstream getFirstOutput] getInst]
      if {![string match clkbuf_* [$driver getName]]} {
        set upstream ""
        break
      }
      set upstream [[$driver findITerm A] getNet]
      set up_driver [$upstream getFirstOutput]
      if {$up_driver eq "NULL"} {
        set upstream ""
        break
      }
      if {![catch {rise_arrival "[[$up_driver getInst] getName]/[[$up_driver getMTerm] getName]" [lindex $corners 0]}]} {
        break
      }
    }
    if {$upstream eq "" || [catch {rise_arrival "[[[$upstream getFirstOutput] getInst] getName]/[[[$upstream getFirstOutput] getMTerm] getName]" [lindex $corners 0]}]} {
      break
    }
    $tap_buffer setDoNotTouch 0
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect $upstream
    $tap_buffer setDoNotTouch 1
    incr moves
    set offsets [lmap corner $corners {branch_offset $sinks $corner $mean($corner)}]
    utl::info FLW 964 [format "Port branch %s: tap moved up to %s, %s ps." [$branch getName] \
      [$upstream getName] [join [lmap offset $offsets {format %+.1f $offset}] /]]
  }

  # Offsets against the direction's aim at each corner (port_clock.tcl)
  set best_change 0
  set best_worst 1e18
  for {set change [expr {-[llength $chain]}]} {$change <= 10} {incr change} {
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets step $steps aim $aims {expr {abs($offset - $aim + $change * $step)}}]]
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_change $change
    }
  }

  $branch setDoNotTouch 0
  for {set index 0} {$index < -$best_change} {incr index} {
    set inst [lindex $chain $index]
    $inst setDoNotTouch 0
    set out_net [[$inst findITerm Y] getNet]
    set in_net  [[$inst findITerm A] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  for {set index 0} {$index < $best_change} {incr index} {
    set name [format "port_clock_trim_%d" [incr trims]]
    set cell [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$branch getLocation]
    $cell setPlacementStatus PLACED
    lappend added $cell
  }
  $branch setDoNotTouch 1

  utl::info FLW 963 [format "Port branch %s: %+d delay cells, %s ps before, %.1f ps expected." \
    [$branch getName] $best_change [join [lmap offset $offsets {format %+.1f $offset}] /] $best_worst]
}

# Legalization of the new cells alone
if {[llength $added]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    $inst setDoNotTouch 1
  }
}
