# ----------------------------------------------------------------------------
# route_pre.tcl  Clock wires and layer use before global routing
# ----------------------------------------------------------------------------

# Clock wire estimate, as in the tree
set_wire_rc -clock -layer M5

# Track reserve
# GRT_LAYER_ADJUSTMENT replaces the platform's reserve of a quarter of every
# layer where a level's channels need the tracks.
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
}

# Hold repair at global route
# GRT_HOLD_MARGIN replaces the hold margin for this stage alone. At the top
# the repair added 12,700 hold buffers here, which crowded the channels until
# detailed routing could not close; hold is then left to the tree's repair
# and judged on the routed layout.
if {[info exists ::env(GRT_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
}
