# ----------------------------------------------------------------------------
# eco_test_clock.tcl  The test clock's path to the core multiplexer shortened
# ----------------------------------------------------------------------------
# The tree builder hangs the test input of the core clock multiplexer on the
# test clock's tree as a leaf, five buffers below the port, and balances
# every other test_clk sink (the TAP's registers, the bus multiplexer) to
# the core tree behind it with long delay chains. The multiplexer then took
# test_clk 158 ps early and 185 ps late at SS, where clk_core reaches its
# other input through one port buffer in 39 and 48 ps (run r33). In shift
# every core register hangs below that path, and so do the mission inputs,
# which count from the mean test_clk arrival: with no common path to
# credit, the derate on the extra path took about 19 ps more of their hold
# window than in func, and map_ready[3] missed hold by 7.2 ps at SS.
#
# This hook runs in the shift pass, on that mode's timing. The core
# multiplexer's test input is fed from the test_clk port's net through one
# buffer, as clk_core's input is, and the leaf buffers that fed it alone are
# taken out. That moves every core register earlier by the same step at
# each corner. Every other sink of the tree is then moved by the same step:
# on each delay chain of the tree (non-inverting buffers, each driving the
# next alone) the run of buffers whose delay comes closest to the step at
# every corner is taken out, so the balance between the core, bus and TAP
# registers stays as the tree builder left it. The repair of this pass
# routes the changed nets.

set block   [ord::get_db_block]
set ::test_clock_corners $::env(CORNERS)
set port    [$block findBTerm test_clk]
if {$port eq "NULL"} {
  utl::error FLW 970 "No test_clk port."
}
set port_net [$port getNet]
set master [[ord::get_db] findMaster $::env(TEST_CLOCK_FEED_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 971 "No cell $::env(TEST_CLOCK_FEED_CELL) for the test clock feed."
}

# Arrival of test_clk's rising edge at a pin, midway between early and late
proc test_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  if {![regexp {\(test_clk \^\) r ([0-9][0-9.]*):([0-9][0-9.]*)} $text -> early late]} {
    utl::error FLW 979 "No rising test_clk arrival at $pin."
  }
  return [expr {($early + $late) / 2}]
}
proc test_clock_arrivals {pin} {
  lmap corner $::test_clock_corners {test_clock_arrival $pin $corner}
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# Where the driver of a chain's first net stands: its driving cell, or the
# pins of the port
proc test_clock_place {first net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [list [[$driver getInst] getLocation]]
  }
  set places {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend places [list [$box xMin] [$box yMin]]
    }
  }
  return $places
}
proc is_chain_buffer {inst} {
  expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ============================================================================
# Core multiplexer fed from the port
# ============================================================================
set mux_pin [$block findITerm $::env(TEST_CLOCK_FEED_PIN)]
if {$mux_pin eq "NULL" || [$mux_pin getNet] eq "NULL"} {
  utl::error FLW 972 "No connected pin $::env(TEST_CLOCK_FEED_PIN)."
}
set leaf_net [$mux_pin getNet]
set climb $leaf_net
set hops 0
while {$climb ne $port_net} {
  set driver [$climb getFirstOutput]
  if {$driver eq "NULL" || [incr hops] > 40} {
    utl::error FLW 974 "$::env(TEST_CLOCK_FEED_PIN) is not on test_clk's tree."
  }
  set climb [[[$driver getInst] findITerm A] getNet]
}
set before [test_clock_arrivals [pin_name $mux_pin]]

set feed_net [odb::dbNet_create $block test_clock_feed_net]
$feed_net setSigType CLOCK
set feed [odb::dbInst_create $block $master test_clock_feed]
[$feed findITerm A] connect $port_net
[$feed findITerm Y] connect $feed_net
$mux_pin disconnect
$mux_pin connect $feed_net
$feed setLocation {*}[[$mux_pin getInst] getLocation]
$feed setPlacementStatus PLACED
# The port's net gained a pin: its wire goes, so that the repair routes it
# again with the feed's.
if {[$port_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$port_net getWire]
}

# Buffers left with no load go, up the tree.
set removed 0
set net $leaf_net
while {$net ne $port_net && [llength [net_loads $net]] == 0} {
  set driver [[$net getFirstOutput] getInst]
  set up [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  set net $up
}
set after [test_clock_arrivals [pin_name $mux_pin]]
set step [lmap b $before a $after {expr {$b - $a}}]
utl::info FLW 975 [format "Test clock feed on %s: %s ps before, %s ps after, %d tree buffers out." \
  $::env(TEST_CLOCK_FEED_PIN) [join [lmap v $before {format %.1f $v}] /] \
  [join [lmap v $after {format %.1f $v}] /] $removed]

# ============================================================================
# Every other sink moved by the same step
# ============================================================================
# Walk down from the port. A load buffer that heads a chain of non-inverting
# buffers with a run that matches the step at every corner gets its cut;
# otherwise the walk goes on below the chain. A sink met on the way cannot
# be moved and stops the flow.
set cuts 0
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {$inst eq $feed} {
      continue
    }
    if {[$inst findITerm Y] eq "NULL" || ![string match clkbuf_* [$inst getName]]} {
      utl::error FLW 969 "Test clock sink [pin_name $load] has no delay chain above it that can take the step."
    }
    # The chain: nets n0 (this one) to nm, buffers b1 to bm
    set chain_nets [list $net]
    set chain_bufs {}
    set cursor $inst
    while {[is_chain_buffer $cursor]} {
      lappend chain_bufs $cursor
      set out [[$cursor findITerm Y] getNet]
      lappend chain_nets $out
      set next [net_loads $out]
      if {[llength $next] != 1} {
        break
      }
      set cursor [[lindex $next 0] getInst]
    }
    set end [lindex $chain_nets end]
    if {[llength $chain_bufs] < 2} {
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    # Arrival at each chain net, at its driver's output (n0 at b1's input)
    set arrivals [list [test_clock_arrivals "[[lindex $chain_bufs 0] getName]/A"]]
    foreach buffer $chain_bufs {
      lappend arrivals [test_clock_arrivals "[$buffer getName]/Y"]
    }
    # A cut joins the loads of n(j) to the driver of n(i), so both must lie
    # within TEST_CLOCK_CUT_REACH um: a cut that left a BUFx2 driving 170 um
    # to the chain's far end broke the slew limit at SS.
    set reach [expr {$::env(TEST_CLOCK_CUT_REACH) * [$block getDbUnitsPerMicron]}]
    set places [list [test_clock_place [[lindex $chain_bufs 0] getName] $net]]
    foreach buffer $chain_bufs {
      lappend places [list [$buffer getLocation]]
    }
    set best ""
    set best_error 1e18
    set length [llength $chain_bufs]
    for {set i 0} {$i < $length} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $length} {incr j} {
        set far 0
        foreach from [lindex $places $i] {
          foreach load [net_loads [lindex $chain_nets $j]] {
            lassign $from x0 y0
            lassign [[$load getInst] getLocation] x1 y1
            set far [expr {max($far, abs($x1 - $x0) + abs($y1 - $y0))}]
          }
        }
        if {$far > $reach} {
          continue
        }
        set error [tcl::mathfunc::max {*}[lmap a [lindex $arrivals $j] b [lindex $arrivals $i] s $step {expr {abs($a - $b - $s)}}]]
        if {$error < $best_error} {
          set best_error $error
          set best [list $i $j]
        }
      }
    }
    if {$best eq ""} {
      lappend pending $end
      continue
    }
    lassign $best i j
    set span [lmap a [lindex $arrivals $j] b [lindex $arrivals $i] {expr {$a - $b}}]
    if {$best_error > $::env(TEST_CLOCK_STEP_TOLERANCE)} {
      # The chain is too short for the step: go on below it.
      lappend pending $end
      continue
    }
    # Buffers b(i+1) to b(j) go; the loads of n(j) move to n(i).
    set upstream [lindex $chain_nets $i]
    set downstream [lindex $chain_nets $j]
    foreach iterm [net_loads $downstream] {
      $iterm disconnect
      $iterm connect $upstream
    }
    for {set k $i} {$k < $j} {incr k} {
      set buffer [lindex $chain_bufs $k]
      set out [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
    }
    if {[$upstream getWire] ne "NULL"} {
      odb::dbWire_destroy [$upstream getWire]
    }
    incr cuts
    incr removed [expr {$j - $i}]
    utl::info FLW 976 [format "Test clock chain below %s: %d buffers out, %s ps (step %s ps)." \
      [$net getName] [expr {$j - $i}] [join [lmap v $span {format %.1f $v}] /] \
      [join [lmap v $step {format %.1f $v}] /]]
  }
}
if {!$cuts} {
  utl::error FLW 977 "No delay chain of test_clk could take the step."
}

# Legalization of the feed alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $feed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
$feed setDoNotTouch 1
utl::info FLW 978 [format "Test clock: feed at (%.3f, %.3f) um, %d chains cut, %d buffers out." \
  {*}[lmap c [$feed getLocation] {expr {$c / double([$block getDbUnitsPerMicron])}}] $cuts $removed]
