# ----------------------------------------------------------------------------
# static_ir.tcl  Instance power and static drop of one level
# ----------------------------------------------------------------------------
# The job file written by static_ir.py sets the ir_* variables and then
# sources this script.

# ============================================================================
# Layout and libraries
# ============================================================================
foreach lef $ir_lefs {
  read_lef $lef
}
read_def $ir_def
foreach lib $ir_libs {
  read_liberty $lib
}

# Slice feeds: one small M6 block on each M6-M7 via over a slice, which
# draws that crossing's share of the slice's current
set block [ord::get_db_block]
foreach feed $ir_feeds {
  lassign $feed name master net x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  [$inst findITerm $net] connect [$block findNet $net]
}

# ============================================================================
# Activity and parasitics
# ============================================================================
foreach clock $ir_clocks {
  lassign $clock port period
  create_clock -name $port -period $period [get_ports $port]
}
foreach case $ir_cases {
  lassign $case port value
  set_case_analysis $value [get_ports $port]
}

# The platform gives M8 and M9 no resistance, so they take the sheet
# resistance of M7 (0.4 ohm a square at the kit's minimum width).
source $ir_rc
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $ir_upper_resistance
}
estimate_parasitics -placement

set_power_activity -global -activity $ir_activity -duty 0.5

# ============================================================================
# Instance power
# ============================================================================
set scene [sta::cmd_scene]
set table [open [file join $ir_out power.tsv] w]
puts $table "instance\tmaster\twatts"
set cell_power [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name   [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set watts  0.0
  set timing [sta::find_instance [$inst getName]]
  if {$timing ne "NULL" && $timing ne "" && [$timing liberty_cell] ne "NULL"} {
    set watts [lindex [sta::instance_power $timing $scene] 3]
  }
  dict set cell_power [$inst getName] $watts
  puts $table "$name\t$master\t$watts"
}
close $table

# ============================================================================
# Static drop by workload and rail
# ============================================================================
foreach {workload overrides} $ir_workloads {
  foreach inst [[ord::get_db_block] getInsts] {
    set name  [string map {\\ {}} [$inst getName]]
    set watts [dict get $cell_power [$inst getName]]
    if {[dict exists $overrides $name]} {
      set watts [dict get $overrides $name]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $ir_scale}]
  }

  foreach {net volts} $ir_nets {
    set_pdnsim_net_voltage -net $net -voltage $volts
  }
  foreach {net volts} $ir_nets {
    analyze_power_grid -net $net -vsrc [dict get $ir_sources $net] \
      -voltage_file [file join $ir_out $workload.$net.csv]
    puts "SOLVED $workload $net"
    if {$workload in $ir_networks} {
      write_pg_spice -net $net -vsrc [dict get $ir_sources $net] [file join $ir_out $workload.$net.sp]
      puts "NETWORK $workload $net"
    }
  }
}
