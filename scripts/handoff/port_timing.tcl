# ----------------------------------------------------------------------------
# port_timing.tcl  Worst slack at each port of a level
# ----------------------------------------------------------------------------
# Runs in the flow's session with one corner loaded. PORT_TIMING_SOURCE
# layout times the routed database with a SPEF; model times a wrapper
# around the level's Liberty view. Both sessions replace the port budgets
# with zero delays against the clock port, so their slacks compare directly.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set source $::env(PORT_TIMING_SOURCE)

# Design
if {$source == "layout"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(PORT_TIMING_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PORT_TIMING_SDC)
} else {
  read_liberty -corner $corner $::env(PORT_TIMING_LIB)
  read_verilog $::env(PORT_TIMING_WRAPPER)
  link_design $::env(PORT_TIMING_WRAPPER_TOP)
  create_clock -name clk_core -period 714 [get_ports $::env(PORT_TIMING_CLOCK_PORT)]
  set_clock_uncertainty -setup 21 [all_clocks]
  set_clock_uncertainty -hold  8  [all_clocks]

  # The view's clock-to-output arcs carry no derate, and the top's margins
  # put 5% on every cell arc, the view's included. Reading the same margins
  # here times the view as the top does.
  if {[info exists ::env(PORT_TIMING_MARGINS)] && $::env(PORT_TIMING_MARGINS) != ""} {
    source $::env(PORT_TIMING_MARGINS)
  }
}

# Common port conditions
set clock_port [get_ports $::env(PORT_TIMING_CLOCK_PORT)]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_input_delay  0 -clock clk_core $data_inputs
set_output_delay 0 -clock clk_core [all_outputs]
set_input_transition 20 $data_inputs
set_load 10 [all_outputs]

# Slack of each port
set out [open $::env(PORT_TIMING_OUT) w]
puts $out "port\tdirection\tsetup_ps\thold_ps"
foreach port [concat $data_inputs [all_outputs]] {
  set setup [get_property $port slack_max]
  set hold  [get_property $port slack_min]
  puts $out "[get_full_name $port]\t[get_property $port direction]\t$setup\t$hold"
}
close $out
