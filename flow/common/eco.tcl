# ----------------------------------------------------------------------------
# eco.tcl  Repair of the routed layout against one set of constraints
# ----------------------------------------------------------------------------
# The flow repairs against the functional constraints alone, so hold and
# removal in the test modes, the scan-enable tree and the last misses after
# extraction are mended here, one pass a session: ECO_MODE names the pass
# and ECO_SDC its constraints. The repair routes its own changes; its call
# stands in the hook that ECO_REPAIR_TCL names.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Excluded cells
# The session does not read the excluded-cell list, and without it the
# repair drove long wires with HB1xp67 hold cells and weak buffers: one
# lane's map stage then missed setup by 203 ps at 581 endpoints.
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics and the mode's constraints
# The port budgets count from the mean register arrival, which needs the
# extracted tree before the constraints are read. The timer sees an
# extraction only through SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_$::env(ECO_MODE).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$::env(ECO_MODE).spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

puts "ECO $::env(ECO_MODE) before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

remove_fillers

# Input port buffers
# A repair may have taken out the buffer of an input port. Each input that
# meets anything but a buffer gets one again, kept out of the repairs'
# reach; the repair below routes it.
source [file join [file dirname [info script]] port_buffers.tcl]
utl::info FLW 942 "Input ports given a buffer again: $::port_buffers_added"

# The new buffers are legalized with every other cell locked, so that no
# routed cell moves.
if {$::port_buffers_added > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::port_buffers_new} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Level hooks
# A level can change its layout on the extracted database before the repair
# of a pass, which then routes those changes with its own: ECO_CLOCK_TCL in
# the pass that ECO_CLOCK_MODE names, ECO_TEST_CLOCK_TCL in the pass that
# ECO_TEST_CLOCK_MODE names and ECO_HOLD_CELLS_TCL in the pass that
# ECO_HOLD_CELLS_MODE names, on that mode's timing.
foreach hook {CLOCK TEST_CLOCK HOLD_CELLS} {
  if {[info exists ::env(ECO_${hook}_TCL)] && $::env(ECO_MODE) eq $::env(ECO_${hook}_MODE)} {
    source $::env(ECO_${hook}_TCL)
  }
}

# Repair
if {[info exists ::env(ECO_LANE_INPUTS)]} {
  source [file join [file dirname [info script]] eco_lane_inputs.tcl]
} else {
  source $::env(ECO_REPAIR_TCL)
}

# Launch registers of the last setup misses
# In the pass that ECO_SWAP_MODE names, the scan flops that launch the
# paths still under the swap's margin take a faster threshold voltage
# (eco_setup_swap.tcl), which the repair can't give them.
if {[info exists ::env(ECO_SWAP_MODE)] && $::env(ECO_MODE) eq $::env(ECO_SWAP_MODE)} {
  source [file join [file dirname [info script]] eco_setup_swap.tcl]
}

puts "ECO $::env(ECO_MODE) after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Fillers and supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
