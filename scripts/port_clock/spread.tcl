# ----------------------------------------------------------------------------
# spread.tcl  Port stage clock arrivals by lane at one corner
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SPREAD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed layout is read with its extracted SPEF, a placed one is estimated.
if {$::env(SPREAD_SPEF) ne ""} {
  read_spef $::env(RESULTS_DIR)/$::env(SPREAD_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Arrivals against the mean
# Each register of a lane's port stage and its reset synchronizer counts,
# midway between early and late, as the port budgets do.
set corner [lindex $::env(CORNERS) 0]
set mean   [mean_clock_arrival clk_core]
set limit  [expr {0.05 * [get_property [get_clocks clk_core] period]}]
set groups {}
foreach pin [get_pins -hierarchical {u_lane_pipe.g_lane*/CLK}] {
  set name [get_full_name $pin]
  if {![regexp {^u_lane_pipe\.g_lane\[(\d+)\]\.u_(cur|map)_(port|reset)\.} $name -> lane direction]} {
    continue
  }
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at $name"
  }
  dict lappend groups "$direction $lane" [expr {($early + $late) / 2 - $mean}]
}
if {![dict size $groups]} {
  error "no port stage register found"
}

set out [open $::env(SPREAD_OUT) w]
puts $out [format "%-8s %-6s  mean %.1f ps, limit %.1f ps" $::env(SPREAD_DB) $corner $mean $limit]
puts $out [format "%-8s %6s %9s %9s %9s %6s" lane registers "min ps" "max ps" "spread" over]
set total 0
set over_all 0
set worst 0.0
foreach group [lsort -dictionary [dict keys $groups]] {
  set offsets [dict get $groups $group]
  set low  [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set over 0
  foreach offset $offsets {
    if {abs($offset) > $limit} {
      incr over
    }
    set worst [expr {max($worst, abs($offset))}]
  }
  incr total [llength $offsets]
  incr over_all $over
  puts $out [format "%-8s %6d %+9.1f %+9.1f %9.1f %6d" $group [llength $offsets] $low $high [expr {$high - $low}] $over]
}
puts $out [format "%-8s %6d %9s %+9.1f %9s %6d" all $total "" $worst "" $over_all]
close $out
