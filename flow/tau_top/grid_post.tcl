# ----------------------------------------------------------------------------
# grid_post.tcl  Top grid clean-up after the grid is built
# ----------------------------------------------------------------------------

# ============================================================================
# Duplicate M6 to M7 vias
# ============================================================================
# Where a top M6 strap runs in a channel within about 1.5 um of a slice, the
# slices' macro grid adds a second, partial via array on the top's own M6 to
# M7 crossings, 48 nm tall at each edge of the strap. Its cuts stand too
# close to those of the full array (V6 cut spacing, 512 markers on the lower
# slice outline), so the smaller of two overlapping V6 arrays of a net is
# removed; the full array keeps the crossing joined.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  set arrays [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via == "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[string match via6_7_* [$via getName]]} {
        dict lappend arrays [$sbox xMin] [list $sbox [expr {[$sbox getDX] * [$sbox getDY]}]]
      }
    }
  }
  dict for {column entries} $arrays {
    set kept {}
    foreach entry [lsort -integer -decreasing -index 1 $entries] {
      set sbox [lindex $entry 0]
      set overlap 0
      foreach other $kept {
        if {[$sbox yMin] < [$other yMax] && [$sbox yMax] > [$other yMin]
            && [$sbox xMin] < [$other xMax] && [$sbox xMax] > [$other xMin]} {
          set overlap 1
          break
        }
      }
      if {$overlap} {
        odb::dbSBox_destroy $sbox
        incr removed
      } else {
        lappend kept $sbox
      }
    }
  }
}
utl::info FLW 952 "Removed $removed V6 arrays that overlap a larger one of their net."

# ============================================================================
# Report
# ============================================================================
source [file join [file dirname [info script]] .. common floorplan_report.tcl]
