# ----------------------------------------------------------------------------
# cts_pre.tcl  Top's hook before the clock tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common cts_pre.tcl]

# Port stages off the core tree
# The registers of the lane port stages and their reset synchronizers are
# clocked by a tree of their own (port_clock.tcl), so their clock pins are
# cut here and the core tree is built without them. A clock gate and the
# registers behind it stay on the core tree: the port registers carry none.
set block [ord::get_db_block]
set ::port_clock_sinks {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_pipe\.g_lane\\?\[\d+\\?\]\.u_(cur|map)_(port|reset)\.} [$inst getName] -> direction]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {[string match ICG* [[$inst getMaster] getName]] || \
      ($driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]])} {
    continue
  }
  lappend ::port_clock_sinks [list [$inst getName] $direction]
  $iterm disconnect
}
utl::info FLW 980 "Port stage clock pins held off the core tree: [llength $::port_clock_sinks]"
