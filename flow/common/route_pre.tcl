# ----------------------------------------------------------------------------
# route_pre.tcl  Clock wires and layer use before global routing
# ----------------------------------------------------------------------------

# Clock wire estimate, as in the tree
set_wire_rc -clock -layer M5
