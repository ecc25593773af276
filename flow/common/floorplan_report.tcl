# ----------------------------------------------------------------------------
# floorplan_report.tcl  Floorplan DEF for the open tools
# ----------------------------------------------------------------------------
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
