# ----------------------------------------------------------------------------
# abstract.tcl  LEF and timing view of a routed level
# ----------------------------------------------------------------------------
# One corner is loaded per session: with several loaded, the fast view takes
# the slow clock-to-output and hides hold misses at the top. The SDC read
# here has no set_driving_cell, because the model would otherwise count the
# clock port's driver into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics of the routed wires
# The timer sees an extraction only through SPEF, so the final report's file
# is read.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set name   $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${name}_$corner \
  $::env(ABSTRACT_DIR)/${name}_$corner.lib

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
