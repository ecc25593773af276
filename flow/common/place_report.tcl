# ----------------------------------------------------------------------------
# place_report.tcl  Placed DEF, timing and cell mix
# ----------------------------------------------------------------------------
write_def $::env(RESULTS_DIR)/3_place.def

set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]
set block  [ord::get_db_block]

# ============================================================================
# Timing at the slow corner
# ============================================================================
# The timer's own commands return seconds
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts $report [format "%-16s %10.1f" wns_ps  [expr {min($setup, 0.0)}]]
puts $report [format "%-16s %10.1f" tns_ps  $tns]
puts $report [format "%-16s %10.1f" setup_ps $setup]
puts $report [format "%-16s %10.1f" hold_ps $hold]

report_checks -path_delay max -group_path_count 20 -corner slow \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast \
  -digits 1 > $::env(REPORTS_DIR)/3_place_hold.rpt

# ============================================================================
# Area and cell mix
# ============================================================================
set core       [$block getCoreArea]
set micron     [$block getDbUnitsPerMicron]
set core_area  [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
set cells      0
set scan_flops 0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set name   [$master getName]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    incr flavour($vt)
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts $report [format "%-16s %10.1f" core_um2        $core_area]
puts $report [format "%-16s %10.1f" cell_um2        $cell_area]
puts $report [format "%-16s %10.1f" macro_um2       $macro_area]
puts $report [format "%-16s %10.1f" tap_um2         $tap_area]
puts $report [format "%-16s %10.1f" utilization_pct $utilization]
puts $report [format "%-16s %10d"   cells           $cells]
puts $report [format "%-16s %10d"   scan_flops      $scan_flops]
puts $report [format "%-16s %10d"   rvt_cells       $flavour(R)]
puts $report [format "%-16s %10d"   lvt_cells       $flavour(L)]
puts $report [format "%-16s %10d"   slvt_cells      $flavour(SL)]
puts $report [format "%-16s %10.1f" slvt_pct        [expr {100.0 * $flavour(SL) / max($cells, 1)}]]
close $report

puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]
