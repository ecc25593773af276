# ----------------------------------------------------------------------------
# port_rc.tcl  Extraction of the routed top for the port branch trim
# ----------------------------------------------------------------------------
# Runs in OpenROAD, which reads the layout as DEF. The router's own
# extraction puts the port branches 8 to 17 ps earlier at SS than the
# sign-off extraction of the same layout (tools/README.rst, section 5);
# this one, with the same rules file and the platform's via resistances on
# the cut layers, writes the same SPEF as sign-off.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(RC_DEF)

# Via resistances of the platform's wire model, in kilohms, on the cut
# layers in ohms
set tech [ord::get_db_tech]
set vias 0
set model [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $model] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      utl::error FLW 994 "The wire model names via layer $layer, which the technology lacks."
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $model
if {$vias == 0} {
  utl::error FLW 995 "No via resistance found in $::env(PLATFORM_DIR)/setRC.tcl."
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(RC_SPEF)
