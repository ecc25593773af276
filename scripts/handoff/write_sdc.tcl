# ----------------------------------------------------------------------------
# write_sdc.tcl  One mode's constraints, resolved on the routed level
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the port registers,
# which the constraints find on the built tree. Writing them back from the
# routed level gives a file that reads in any timer without the helper.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
