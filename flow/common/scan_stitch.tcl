# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------
# A chain runs from every test_si bit that drives nothing to the test_so bit
# of the same index, which the RTL ties low. The scan flops are split into
# equal vertical strips, one a chain, and each strip is walked in a snake
# over bands of rows. QN feeds the next SI, so the data inverts at every flop.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band   [expr {round(8.64 * $micron)}]

# Chain ports
set heads {}
foreach bterm [$block getBTerms] {
  if {![regexp {^test_si\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net != "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  lappend heads $index
}
set heads [lsort -integer $heads]
set chains [llength $heads]
if {$chains == 0} {
  utl::error FLW 931 "No free test_si bit to start a scan chain."
}

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 932 "Only $total scan flops for $chains chains."
}

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set index [lindex $heads $chain]
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]

  # Snake order over bands of rows
  # With SCAN_GROUP_BY_CLOCK set, the flops of one clock net stay together,
  # so that a link seldom joins two gated branches of the tree, whose
  # uncommon paths would need hold buffers on the scan input.
  set ordered {}
  foreach flop $strip {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    set group ""
    if {[info exists ::env(SCAN_GROUP_BY_CLOCK)] && $::env(SCAN_GROUP_BY_CLOCK)} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net != "NULL"} {
        set group [$clock_net getName]
      }
    }
    lappend ordered [list $inst $row $key $group]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -index 3 $ordered]

  # Head
  set head_port [$block findBTerm "test_si\[$index\]"]
  set head_net  [$head_port getNet]
  if {$head_net == "NULL"} {
    set head_net [odb::dbNet_create $block "scan_in_$index"]
    $head_port connect $head_net
  }

  # Links
  set previous_net $head_net
  set position 0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block $inst QN "scan_${index}_$position"]
    incr position
  }

  # Tail: the tie that held test_so low is removed once it drives nothing
  set tail_port [$block findBTerm "test_so\[$index\]"]
  if {$tail_port == "NULL"} {
    utl::error FLW 933 "No test_so\[$index\] to end chain $index."
  }
  set old_net [$tail_port getNet]
  if {$old_net != "NULL"} {
    $tail_port disconnect
    set sinks 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    } elseif {[$old_net getName] eq [$tail_port getName]} {
      # A tie that synthesis shares with other constant inputs stays, but
      # gives up the port's name, or netlists written from the layout would
      # join it to the port again.
      $old_net rename "scan_tie_$index"
    }
  }
  $tail_port connect $previous_net

  utl::info FLW 934 "Scan chain $index: $position flops."
}
