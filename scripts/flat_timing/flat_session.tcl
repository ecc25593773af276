# ----------------------------------------------------------------------------
# flat_session.tcl  Flat timing of one mode at one corner
# ----------------------------------------------------------------------------
# The driver sets the FLAT_* variables. An empty SPEF variable leaves that
# level without parasitics.
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# ============================================================================
# Libraries and netlists
# ============================================================================
# The slice is linked from its own netlist as a module, never from its
# abstract timing view, so that every path through it is timed in full.
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tau_top

set slices [get_cells -filter "ref_name == tau_slice" *]
if {[llength $slices] != $::env(FLAT_SLICE_COUNT)} {
  error "found [llength $slices] tau_slice instances, expected $::env(FLAT_SLICE_COUNT)"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    error "[get_full_name $slice] is linked as a cell, not as the slice netlist"
  }
}

# ============================================================================
# Parasitics
# ============================================================================
set spef_read 0
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  incr spef_read
}
if {$::env(FLAT_SLICE_SPEF) ne ""} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
  incr spef_read
}

# Unannotated drivers
# A driver without parasitics is harmless when its net has no load or when it
# is a constant source, such as a tie cell, which starts no timed path. Every
# other one is counted as a fault.
proc load_count {pin} {
  set count 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $others finish
  return $count
}

set timed    {}
set dangling 0
set constant 0
array set found {full 0 partial 0}
if {$spef_read} {
  set listing [file join $reports annotation.rpt]
  report_parasitic_annotation -report_unannotated > $listing
  set stream [open $listing]
  set lines [split [read $stream] "\n"]
  close $stream
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
      set section [expr {$part eq "" ? "full" : "partial"}]
      set found($section) $count
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "full"} {
      continue
    }
    if {[string first / $name] < 0} {
      set pin [sta::get_port_pin_error port [get_ports $name]]
      set inputs 1
    } else {
      set pin [get_pins $name]
      set inputs [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]
    }
    if {![load_count $pin]} {
      incr dangling
    } elseif {!$inputs} {
      incr constant
    } else {
      lappend timed $name
    }
  }
  if {[llength $timed] + $dangling + $constant != $found(full)} {
    error "annotation report lists $found(full) unannotated drivers, but [expr {[llength $timed] + $dangling + $constant}] were read"
  }
}

# ============================================================================
# Constraints
# ============================================================================
# The port budgets count from the mean register arrival once the tree is
# built. A placed layout has no tree, and its clocks stay ideal.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Port budgets against the top's registers
# The specification counts the top's port budgets from the mean clock arrival
# at the top's registers, and the top's sign-off, where each slice is a
# macro, takes them so. Read flat, the constraints take the mean over the
# slices' registers as well, about two thirds of all, which came 29 ps
# earlier than the top's own at the fast corner of run r23. Each port delay
# with a reference register is therefore set again, with the top register
# nearest the mean of the top's registers as its reference.
set reference_means {}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set written [file join $reports written.sdc]
  write_sdc $written
  set stream [open $written]
  set lines [split [read $stream] "\n"]
  close $stream
  set references {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> - clock] && \
        [string match "*-reference_pin*" $line]} {
      dict lappend references $clock $line
    }
  }
  dict for {clock delays} $references {
    set arrivals [lindex [dict values [::clock_arrival::sinks $clock]] 0]
    set top {}
    dict for {pin time} $arrivals {
      if {![string match g_slice* [get_full_name $pin]]} {
        dict set top $pin $time
      }
    }
    if {![dict size $top]} {
      error "no register of the top on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $top]] / [dict size $top]}]
    set all  [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set best 1e18
    dict for {pin time} $top {
      if {abs($time - $mean) < $best} {
        set best [expr {abs($time - $mean)}]
        set reference [get_full_name $pin]
      }
    }
    foreach line $delays {
      regsub -- {-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin \[get_pins \{$reference\}\]" line
      regsub -- { -add_delay} $line {} line
      eval $line
    }
    lappend reference_means [list $clock $mean $all [llength $delays]]
  }
}

# Run buffer macros
# The top's constraints carry the standard-cell derates only. The macro
# derate is taken from the slice's own margins, so the number is kept once.
set stream [open $::env(FLAT_SLICE_MARGINS)]
set derates 0
foreach line [split [read $stream] "\n"] {
  if {[string match "set_timing_derate*fakeram_256x64*" $line]} {
    eval $line
    incr derates
  }
}
close $stream
if {$derates != 2} {
  error "found $derates macro derates in $::env(FLAT_SLICE_MARGINS), expected 2"
}

# ============================================================================
# Reports
# ============================================================================
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 2 \
  -fields {slew cap fanout} > [file join $reports setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 2 \
  -fields {slew cap fanout} > [file join $reports hold_paths.rpt]
check_setup -verbose > [file join $reports check_setup.rpt]

# Paths inside the slices, for comparison with the slice's own figures
set inside [get_cells {g_slice*/*}]
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -from $inside -to $inside -group_path_count 1 -sort_by_slack]
  set inside_worst($kind) [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "nan"}]
}

# Figures in ps, since the timer's own commands return seconds
set figures [open [file join $reports figures.txt] w]
puts $figures [format "%-24s %d"   slices                [llength $slices]]
puts $figures [format "%-24s %d"   spef_levels           $spef_read]
puts $figures [format "%-24s %d"   unannotated_timed     [llength $timed]]
puts $figures [format "%-24s %d"   unannotated_dangling  $dangling]
puts $figures [format "%-24s %d"   unannotated_constant  $constant]
puts $figures [format "%-24s %d"   partially_annotated   $found(partial)]
puts $figures [format "%-24s %.2f" setup_worst_ps        [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $figures [format "%-24s %.2f" setup_tns_ps          [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $figures [format "%-24s %d"   setup_failing         [sta::endpoint_violation_count max]]
puts $figures [format "%-24s %.2f" hold_worst_ps         [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $figures [format "%-24s %.2f" hold_tns_ps           [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts $figures [format "%-24s %d"   hold_failing          [sta::endpoint_violation_count min]]
puts $figures [format "%-24s %s"   slice_setup_worst_ps  $inside_worst(setup)]
puts $figures [format "%-24s %s"   slice_hold_worst_ps   $inside_worst(hold)]
foreach entry $reference_means {
  lassign $entry clock mean all count
  puts $figures [format "%-24s %.2f" mean_top_${clock}_ps $mean]
  puts $figures [format "%-24s %.2f" mean_all_${clock}_ps $all]
  puts $figures [format "%-24s %d"   referenced_${clock}    $count]
}
foreach name [lrange $timed 0 99] {
  puts $figures [format "%-24s %s" unannotated $name]
}
close $figures
