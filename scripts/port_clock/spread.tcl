# ----------------------------------------------------------------------------
# spread.tcl  Port register clock arrivals by lane at one corner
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
# The registers on port paths count, by lane, midway between early and late,
# as the port budgets do: the ends of paths from the lane inputs and the
# starts of paths to the lane outputs.
set corner [lindex $::env(CORNERS) 0]
set mean   [mean_clock_arrival clk_core]
set limit  [expr {0.05 * [get_property [get_clocks clk_core] period]}]
set registers {}
foreach path [find_timing_paths -path_delay max -from [get_ports {cur_valid* cur_last* cur_data* map_ready*}] \
                -group_path_count 100000 -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path endpoint]]
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[string first / $pin] > 0 && ![string match ICG* [get_property $cell ref_name]]} {
    dict set registers [file dirname $pin] 1
  }
}
foreach path [find_timing_paths -path_delay max -to [get_ports {cur_ready* map_valid* map_last* map_data*}] \
                -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path startpoint]]
  if {[string first / $pin] > 0} {
    dict set registers [file dirname $pin] 1
  }
}
set groups {}
foreach name [dict keys $registers] {
  if {![regexp {^u_lane_pipe\.g_lane\[(\d+)\]\.u_(cur|map)_} $name -> lane direction]} {
    error "port register outside the lane stages: $name"
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins [string map {[ \\[ ] \\]} $name]/CLK]}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at $name"
  }
  dict lappend groups "$direction $lane" [expr {($early + $late) / 2 - $mean}]
}
if {![dict size $groups]} {
  error "no port register found"
}

# Worst slack of the lane inputs into their first registers
set inputs [get_ports {cur_valid* cur_last* cur_data* map_ready*}]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -from $inputs -group_path_count 1 -sort_by_slack]
  set slack($kind) [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  set ends($kind) [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "-"}]
  set misses($kind) [llength [find_timing_paths -path_delay $delay -from $inputs -slack_max 0 \
                                -group_path_count 100000 -endpoint_path_count 1]]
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
puts $out [format "lane inputs: setup %s ps (%s), hold %s ps (%s)" $slack(setup) $ends(setup) $slack(hold) $ends(hold)]
puts $out [format "lane input ends under 0 ps: setup %d, hold %d" $misses(setup) $misses(hold)]
close $out
