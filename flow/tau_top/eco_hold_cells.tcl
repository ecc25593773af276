# ----------------------------------------------------------------------------
# eco_hold_cells.tcl  Delay cells in front of named register inputs
# ----------------------------------------------------------------------------
# The repair places its hold buffers at a net's driver, and it leaves a path
# unmended where that driver also feeds a load with little setup to give.
# Each pin in HOLD_CELL_PINS gets HOLD_CELL_COUNT cells of HOLD_CELL_MASTER
# of its own, in series, beside its register. The repair of this pass
# routes the changed nets.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(HOLD_CELL_MASTER)]
if {$master eq "NULL"} {
  utl::error FLW 965 "No cell $::env(HOLD_CELL_MASTER) for the hold cells."
}

set added {}
set index 0
foreach pin_name $::env(HOLD_CELL_PINS) {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 966 "No connected pin $pin_name for hold cells."
  }
  set net  [$iterm getNet]
  set inst [$iterm getInst]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $iterm disconnect
  for {set k 0} {$k < $::env(HOLD_CELL_COUNT)} {incr k} {
    set cell [odb::dbInst_create $block $master hold_cell_${index}_$k]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block hold_cell_net_${index}_$k]
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    lappend added $cell
  }
  $iterm connect $net
  utl::info FLW 967 "Hold cells: $::env(HOLD_CELL_COUNT) x $::env(HOLD_CELL_MASTER) in front of $pin_name."
  incr index
}

# Legalization of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $added {
  $cell setDoNotTouch 1
}
