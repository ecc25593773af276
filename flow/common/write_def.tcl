# ----------------------------------------------------------------------------
# write_def.tcl  DEF of a layout database, for the open extraction
# ----------------------------------------------------------------------------
read_db $::env(RESULTS_DIR)/$::env(DEF_INPUT)
write_def $::env(RESULTS_DIR)/$::env(DEF_OUTPUT)
