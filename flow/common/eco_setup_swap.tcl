# ----------------------------------------------------------------------------
# eco_setup_swap.tcl  Faster launch registers for the last setup misses
# ----------------------------------------------------------------------------
# The repair may not touch the scan flops (DONT_USE_CELLS names them, so
# that no plain flop becomes one), and the flops are of the first threshold
# voltage of the flow, RVT. A path that misses setup after the repair
# because its launch register is slow keeps its miss: in run r33, lane 3's
# first current stage spent 88 ps from clock to output into slice 3's
# cur_last pin and missed by 13.0 ps at SS. Here each register that
# launches a path under ECO_SWAP_SETUP_MARGIN (ps) takes the SLVT cell of
# the same function and size, which has the same footprint and pins, so
# nothing moves and no wire changes. A swap stays only if every path from
# the register still holds ECO_SWAP_HOLD_MARGIN (ps) of hold at every
# corner of the session and the register's own worst setup slack grew.

set swap_pattern {^((SDF[HL]|DFF[HL]QN)x[0-9]+)_ASAP7_75t_(R|L)$}
set swapped {}
set refused 0
set tried {}
for {set round 0} {$round < $::env(ECO_SWAP_LIMIT)} {incr round} {
  set candidate ""
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SWAP_SETUP_MARGIN) \
                  -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    if {[catch {get_cells -quiet -of_objects $start} cell] || $cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {$name in $tried} {
      continue
    }
    if {[regexp $swap_pattern [get_property $cell ref_name]]} {
      set candidate $cell
      break
    }
  }
  if {$candidate eq ""} {
    break
  }
  set name [get_full_name $candidate]
  lappend tried $name
  set master [get_property $candidate ref_name]
  regexp $swap_pattern $master -> base
  set target ${base}_ASAP7_75t_SL
  set setup_before [get_property [lindex [find_timing_paths -path_delay max -from $candidate -sort_by_slack] 0] slack]
  replace_cell $candidate $target
  set setup_after [get_property [lindex [find_timing_paths -path_delay max -from $candidate -sort_by_slack] 0] slack]
  set hold_paths [find_timing_paths -path_delay min -from $candidate -sort_by_slack]
  set hold_after [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 1e9}]
  if {$hold_after < $::env(ECO_SWAP_HOLD_MARGIN) || $setup_after <= $setup_before} {
    replace_cell $candidate $master
    incr refused
    utl::info FLW 976 [format "Setup swap refused: %s to %s, setup %.1f to %.1f ps, hold %.1f ps." \
      $name $target $setup_before $setup_after $hold_after]
    continue
  }
  lappend swapped $name
  utl::info FLW 977 [format "Setup swap: %s to %s, setup %.1f to %.1f ps, hold %.1f ps." \
    $name $target $setup_before $setup_after $hold_after]
}
utl::info FLW 978 [format "Setup swaps: %d registers to SLVT, %d refused." [llength $swapped] $refused]
