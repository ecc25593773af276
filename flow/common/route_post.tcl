# ----------------------------------------------------------------------------
# route_post.tcl  Further detailed routing calls until the route closes
# ----------------------------------------------------------------------------
# A call of the detailed router ends when its rounds stop gaining, and a new
# call goes on from the wires it left. DETAILED_ROUTE_CALLS bounds the calls.

proc route_violations {report} {
  if {![file exists $report]} {
    return -1
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set calls  [expr {[info exists ::env(DETAILED_ROUTE_CALLS)] ? $::env(DETAILED_ROUTE_CALLS) : 0}]
for {set call 0} {$call < $calls} {incr call} {
  set left [route_violations $report]
  if {[design_is_routed] && $left == 0} {
    break
  }
  utl::info FLW 981 "Detailed route call [expr {$call + 2}]: $left violations left."
  detailed_route -output_drc $report -verbose 1
}
