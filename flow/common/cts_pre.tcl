# ----------------------------------------------------------------------------
# cts_pre.tcl  Port buffers and macro clock pins before the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well before the
# registers. Their clock pins are cut here and joined to the register tree
# after it is built (cts_post.tcl).

# Clock wire estimate
set_wire_rc -clock -layer M5

# Macro clock pins
# MACRO_CLOCK_MASTERS names the macros to hold off; hardened blocks with a
# tree of their own stay on the tree as sinks with their insertion delay.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACRO_CLOCK_MASTERS)} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Macro clock pins held off the tree: [llength $::macro_clock_pins]"

# Input port buffers
# Port buffering before placement leaves a few inputs that drive logic
# directly (cur_valid[1], cur_valid[6] and map_ready[0] at the top), and the
# tree stage starts from the placement before its repair. Where
# PORT_BUFFER_CELL is set, each input that meets anything but a buffer gets
# one here, kept out of the later repairs' reach. The repairs may still take
# out other port buffers, so the ECO passes look again.
if {[info exists ::env(PORT_BUFFER_CELL)]} {
  source [file join [file dirname [info script]] port_buffers.tcl]
  utl::info FLW 941 "Input ports given a buffer: $::port_buffers_added"
}
