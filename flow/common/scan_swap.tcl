# ----------------------------------------------------------------------------
# scan_swap.tcl  Replacement of plain flops by scan flops
# ----------------------------------------------------------------------------
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold flavour. Both have
# only QN, so the data polarity is kept. The scan enable is tied to test_se
# here, and the scan inputs are wired when the chains are stitched after
# global placement. Flops with an asynchronous reset have no scan twin and
# are not touched. Reset synchronizers and the TAP stay off the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

set keep_off_patterns {
  *u_reset_core*
  *u_reset_bus*
  *u_tap*
  *u_sync_*
}

set enable_port [$block findBTerm test_se]
if {$enable_port == "NULL"} {
  utl::error FLW 921 "No test_se port to drive the scan enables."
}
set enable_net [$enable_port getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block test_se]
  $enable_port connect $enable_net
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }

  set name [$inst getName]
  set keep_off 0
  foreach pattern $keep_off_patterns {
    if {[string match $pattern $name]} {
      set keep_off 1
    }
  }
  if {$keep_off} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master == "NULL"} {
    utl::error FLW 922 "No scan twin for $master_name."
  }

  # The scan flop has more pins, so the instance is created anew under the
  # same name and takes over the nets of D, CLK and QN and the placement
  # group, if any.
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$scan_inst == "NULL"} {
    utl::error FLW 923 "Could not create scan flop $name."
  }
  if {$group != "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 924 "Scan swap: $swapped flops replaced, $kept kept off the chains."
