# ----------------------------------------------------------------------------
# regions.tcl  Placement regions of the registers at the top's edges
# ----------------------------------------------------------------------------
# Sourced by floorplan.tcl once the slices and pins are placed.
#
# The placer spread the registers that face a pin along the routes behind
# them: lane 0's map port stood 165 um from its pins, so map_ready crossed
# nine buffers to its 65 enable multiplexers (-50.8 ps at SS), lane 4's
# current port 120 um from its pins, the bits of lane 3's last current stage
# over 200 um of channel, so that slice 3's cur_ready reached the stage's
# clock gate 230 ps after it left the slice (-72.5 ps), and slice 5's link
# registers in the hub, 250 um from the slice's status pins (-54.9 ps; all
# sign-off slack of run r29). A pin launched or captured at a slice's pins
# comes 490 ps after the slice's clock pin, and a top pin counts from the
# mean arrival, while the register on the far side of each of these stages
# is a top register with a full period ahead of it. Each such stage is
# therefore held in a region beside its pins:
#
#   - the port registers of each lane direction in REGION_PORTS, in a band
#     along their stretch of the west or south edge (the reset synchronizers
#     stay free: in a band at the south edge they missed rst_core_n's bound
#     by 327 ps at placement in run r30a);
#   - the link registers and the last current stage of each slice in
#     REGION_SLICES, in the channel beside the slice's pins.
#
# Only the map ports are held (run r32): the current ports and the slices'
# regions moved wiring into channels without room for it (runs r30b to
# r30f).
# The FIFOs, the other lane stages and the crossbar stay free.

set edge_band [expr {$::env(REGION_EDGE_ROWS) * 0.270}]
set pin_reach $::env(REGION_PIN_REACH)
set halo      [lindex $::env(MACRO_PLACE_HALO) 0]
set core      [$block getCoreArea]
set core_x0   [expr {double([$core xMin]) / $micron}]
set core_y0   [expr {double([$core yMin]) / $micron}]

proc region_box {name x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  return [odb::dbGroup_create $region $name]
}

# Extent of a lane's port pins on its edge
proc pin_span {prefix lane} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set low  1e18
  set high -1e18
  foreach bterm [$block getBTerms] {
    if {![regexp "^${prefix}_(valid|ready|last|data)\\\[(\\d+)\\\]\$" [$bterm getName] -> kind index]} {
      continue
    }
    set owner [expr {$kind eq "data" ? $index / 64 : $index}]
    if {$owner != $lane} {
      continue
    }
    set box [$bterm getBBox]
    if {$prefix eq "cur"} {
      set low  [expr {min($low, [$box yMin] / double($micron))}]
      set high [expr {max($high, [$box yMax] / double($micron))}]
    } else {
      set low  [expr {min($low, [$box xMin] / double($micron))}]
      set high [expr {max($high, [$box xMax] / double($micron))}]
    }
  }
  if {$high < $low} {
    utl::error FLW 950 "No ${prefix} pins for lane $lane."
  }
  return [list $low $high]
}

# ============================================================================
# Members
# ============================================================================
set members {}
set last_stage {}
set map_staged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_lane_pipe\.g_lane\\?\[(\d+)\\?\]\.u_(cur|map)_port\.} $name -> lane direction]} {
    dict lappend members "${direction}_port_$lane" $inst
  } elseif {[regexp {^u_lane_pipe\.g_lane\\?\[(\d+)\\?\]\.g_cur_stage\\?\[(\d+)\\?\]\.} $name -> lane stage]} {
    dict lappend stage_cells "$lane $stage" $inst
    if {![dict exists $last_stage $lane] || [dict get $last_stage $lane] < $stage} {
      dict set last_stage $lane $stage
    }
  } elseif {[regexp {^u_lane_pipe\.g_lane\\?\[(\d+)\\?\]\.g_map_stage} $name -> lane]} {
    dict set map_staged $lane 1
  } elseif {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_link\.} $name -> lane]} {
    dict lappend members "slice_$lane" $inst
  }
}
dict for {lane stage} $last_stage {
  foreach inst [dict get $stage_cells "$lane $stage"] {
    dict lappend members "slice_$lane" $inst
  }
}

# ============================================================================
# Edge bands
# ============================================================================
# The router packs a lane's pins into a few microns of its stretch, often at
# the end next to the neighbouring lane's. Each band is therefore as long as
# its cells need at REGION_EDGE_FILL, centred on its pins, and it does not
# pass the midpoint to the next lane's pins along the edge: where it meets
# that midpoint it grows the other way.
proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / $micron / $micron}
}

set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]
set regions 0
set edges [dict create cur [list $core_y0 $core_y1] map [list $core_x0 $core_x1]]
foreach prefix $::env(REGION_PORTS) {
  lassign [dict get $edges $prefix] edge_low edge_high
  set spans {}
  for {set lane 0} {$lane < [llength $slices]} {incr lane} {
    lassign [pin_span $prefix $lane] low high
    lappend spans [list [expr {($low + $high) / 2.0}] $lane $low $high]
  }
  set spans [lsort -real -index 0 $spans]
  for {set index 0} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans $index] centre lane low high
    set limit_low $edge_low
    set limit_high $edge_high
    if {$index > 0} {
      set limit_low [expr {([lindex $spans $index-1 0] + $centre) / 2.0}]
    }
    if {$index < [llength $spans] - 1} {
      set limit_high [expr {([lindex $spans $index+1 0] + $centre) / 2.0}]
    }
    # A map lane without stages takes the slice's outputs straight into its
    # port, 80 um from its pins; held at the edge, it missed setup from the
    # slice's late outputs by 73 ps at the tree stage (run r30c), so it
    # stays free.
    if {$prefix eq "map" && ![dict exists $map_staged $lane]} {
      utl::info FLW 955 "Map lane $lane has no stage; its port stays free."
      continue
    }
    set insts [dict get $members ${prefix}_port_$lane]
    set length [expr {max($high - $low, [cells_area $insts] / ($edge_band * $::env(REGION_EDGE_FILL)))}]
    set start [expr {$centre - $length / 2.0}]
    if {$start < $limit_low} {
      set start $limit_low
    }
    if {$start + $length > $limit_high} {
      set start [expr {max($limit_low, $limit_high - $length)}]
    }
    set end [expr {min($start + $length, $limit_high)}]

    # Soft blockages at the channel crossings keep global placement out, so
    # a band grows past them by as much as they cover of it, up to the
    # midpoint to the next lane.
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {$prefix eq "cur"} {
        set across [expr {[$box xMin] / double($micron) < $core_x0 + $edge_band}]
        set b0 [expr {[$box yMin] / double($micron)}]
        set b1 [expr {[$box yMax] / double($micron)}]
      } else {
        set across [expr {[$box yMin] / double($micron) < $core_y0 + $edge_band}]
        set b0 [expr {[$box xMin] / double($micron)}]
        set b1 [expr {[$box xMax] / double($micron)}]
      }
      set covered [expr {min($end, $b1) - max($start, $b0)}]
      if {!$across || $covered <= 0} {
        continue
      }
      if {$b0 <= $start} {
        set end [expr {min($end + $covered, $limit_high)}]
      } else {
        set start [expr {max($start - $covered, $limit_low)}]
      }
    }
    if {$prefix eq "cur"} {
      set group [region_box ${prefix}_port_$lane $core_x0 $start [expr {$core_x0 + $edge_band}] $end]
    } else {
      set group [region_box ${prefix}_port_$lane $start $core_y0 $end [expr {$core_y0 + $edge_band}]]
    }
    foreach inst $insts {
      $group addInst $inst
    }
    utl::info FLW 953 [format "Region %s_port_%d: %.3f to %.3f um along its edge, %d cells." \
      $prefix $lane $start $end [llength $insts]]
    incr regions
  }
}

# ============================================================================
# Slice pin channels
# ============================================================================
# A slice's pins stand on one vertical edge. Its region fills the channel
# beside them, less the macro halo, from the first figure of
# REGION_PIN_REACH below its lowest pin to the second above its highest.
# Above the pins of a south-row slice runs the segment of the channel that
# carries its links to the hub, and the reach stays out of it.
#
# Only the slices in REGION_SLICES get a region. Slice 0's channel ends at
# the notch, so every wire to it enters from the south; with its link and
# stage held there the router left 6,166 violations in that channel (run
# r30e). The slices whose links and stages missed at run r29 are 5 and 6,
# in the east column, far from the hub.
#
# Where two slices' pins face each other across one channel (slices 3 and
# 4), that channel's segment above the pins carries both slices' links to
# the hub, and with both links and both last stages held beside the pins
# global routing asked for up to 145% of the tracks there (run r30b). Those
# two slices' registers therefore stay free; with LATE_READY their stages
# keep the slice's ready off their clock gates.
lassign $::env(REGION_PIN_REACH) reach_below reach_above
set pin_edges {}
foreach inst $slices {
  regexp {g_slice[^0-9]*([0-9]+)} [$inst getName] -> lane
  set low  1e18
  set high -1e18
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set low  [expr {min($low, [$box yMin] / double($micron))}]
    set high [expr {max($high, [$box yMax] / double($micron))}]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  }
  set bbox [$inst getBBox]
  set west [expr {[$bbox xMin] / double($micron)}]
  set east [expr {[$bbox xMax] / double($micron)}]
  set pin_x [tcl::mathfunc::max {*}$xs]
  if {abs($pin_x - $east) < abs($pin_x - $west)} {
    set x0 [expr {$east + $halo}]
    set x1 [expr {$east + $channel - $halo}]
  } else {
    set x0 [expr {$west - $channel + $halo}]
    set x1 [expr {$west - $halo}]
  }
  dict set pin_edges $lane [list $x0 $x1 [expr {$low - $reach_below}] [expr {$high + $reach_above}] \
    [expr {[$bbox yMax] / double($micron)}]]
}
dict for {lane edge} $pin_edges {
  lassign $edge x0 x1 y0 y1 slice_top
  if {$lane ni $::env(REGION_SLICES)} {
    continue
  }
  set shared 0
  dict for {other other_edge} $pin_edges {
    lassign $other_edge ox0 ox1 oy0 oy1
    if {$other != $lane && abs($ox0 - $x0) < 0.5 && $oy0 < $y1 && $y0 < $oy1} {
      set shared 1
    }
  }
  if {$shared} {
    # Global placement keeps off the segment from above the pins to the
    # crossing's blockage (up to 125% of the tracks there in run r30c).
    set segment_low [expr {$y1 - $reach_above + 1.0}]
    set segment_high [expr {$slice_top - $channel}]
    create_blockage -region [list $x0 $segment_low $x1 $segment_high] -soft
    utl::info FLW 954 [format "Slice %d shares its pin channel; its link and last stage stay free, and placement keeps off %.3f to %.3f um above its pins." \
      $lane $segment_low $segment_high]
    continue
  }
  set group [region_box slice_$lane $x0 $y0 $x1 $y1]
  foreach inst [dict get $members slice_$lane] {
    $group addInst $inst
  }
  incr regions
  utl::info FLW 951 [format "Region slice_%d: %.3f %.3f %.3f %.3f um, %d cells." \
    $lane $x0 $y0 $x1 $y1 [llength [dict get $members slice_$lane]]]
}
utl::info FLW 952 "Placement regions: $regions."
