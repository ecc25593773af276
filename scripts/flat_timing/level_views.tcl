# ----------------------------------------------------------------------------
# level_views.tcl  Netlist and parasitics of one level
# ----------------------------------------------------------------------------
# Runs in the place-and-route tool, which alone reads the layout database.
# FLAT_DB names the database, FLAT_NETLIST and FLAT_SPEF the outputs, and
# FLAT_PARASITICS is extract (routed), placement (estimate) or none.
# FLAT_LIBERTY lists the Liberty files, which set the units of the wire RC.

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_db $::env(FLAT_DB)
set block [ord::get_db_block]

# Nets named like a port
# A net that carries a port's name without driving that port would be renamed
# in the netlist only, and its parasitics would land on the port's net. It is
# renamed here, so that netlist and SPEF agree.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set base [string map {[ _ ] _} $name]
  set index 0
  set renamed ${base}_net
  while {[$block findNet $renamed] ne "NULL"} {
    incr index
    set renamed ${base}_net${index}
  }
  $net rename $renamed
  puts "Net $name renamed $renamed, as it does not drive the port"
}

# Parasitics
switch $::env(FLAT_PARASITICS) {
  extract {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
  }
  placement {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  }
  none {
  }
  default {
    error "FLAT_PARASITICS must be extract, placement or none"
  }
}

# Netlist without physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
