# ----------------------------------------------------------------------------
# eco_lane_inputs.tcl  ECO repair with the lane inputs' own hold margin
# ----------------------------------------------------------------------------
set lane_inputs [get_ports $::env(ECO_LANE_INPUTS)]

proc lane_hold_slack {inputs} {
  set paths [find_timing_paths -path_delay min -from $inputs -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Lane input cones
# Every net from a lane input to its first registers is kept from the
# general margin's repair, whose hold delay the lane inputs' setup at SS
# can't pay for.
set lane_nets [get_nets -of_objects [get_fanout -from $lane_inputs -flat]]
set_dont_touch $lane_nets
utl::info FLW 990 [format "Lane input nets held out of the hold margin: %d" [llength $lane_nets]]

source $::env(ECO_REPAIR_TCL)
unset_dont_touch $lane_nets

# Lane inputs to their own margin
# A second repair runs only where a lane input misses its own margin;
# every other end already holds the larger one.
# A mode whose constraints time no lane input, such as shift, has none to repair.
set lane_hold [lane_hold_slack $lane_inputs]
if {$lane_hold eq ""} {
  utl::info FLW 991 "Lane inputs: no hold path in mode $::env(ECO_MODE)."
} else {
  utl::info FLW 992 [format "Lane inputs: worst hold %.1f ps against %s ps." $lane_hold $::env(ECO_LANE_HOLD_MARGIN)]
}
if {$lane_hold ne "" && $lane_hold < $::env(ECO_LANE_HOLD_MARGIN)} {
  set margin $::env(ECO_HOLD_MARGIN)
  set ::env(ECO_HOLD_MARGIN) $::env(ECO_LANE_HOLD_MARGIN)
  # The lane inputs' hold cells are of the kinds that the tree stage gives
  # them (LANE_HOLD_DONT_USE, see cts_post.tcl).
  if {[info exists ::env(LANE_HOLD_DONT_USE)]} {
    set_dont_use $::env(LANE_HOLD_DONT_USE)
  }
  source $::env(ECO_REPAIR_TCL)
  if {[info exists ::env(LANE_HOLD_DONT_USE)]} {
    unset_dont_use $::env(LANE_HOLD_DONT_USE)
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set ::env(ECO_HOLD_MARGIN) $margin
  utl::info FLW 993 [format "Lane inputs after their repair: worst hold %.1f ps." [lane_hold_slack $lane_inputs]]
}
