# ----------------------------------------------------------------------------
# abstract.tcl  Slice LEF and timing view from the placed slice
# ----------------------------------------------------------------------------
# One corner is loaded per session: with several loaded, the fast view takes
# the slow clock-to-output and hides hold misses at the top. The SDC read
# here has no set_driving_cell, because the model would otherwise count the
# clock port's driver into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner -library_name tau_slice_$corner \
  $::env(ABSTRACT_DIR)/tau_slice_$corner.lib

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/tau_slice.lef
}
