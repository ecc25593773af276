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
# one here, and the buffers at every input are kept out of the later
# repairs' reach, since the repairs take some of them out again.
if {[info exists ::env(PORT_BUFFER_CELL)]} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set buffered 1
    foreach iterm $loads {
      if {![string match -nocase "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      foreach iterm $loads {
        [$iterm getInst] setDoNotTouch 1
      }
      continue
    }
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    incr added
  }
  utl::info FLW 941 "Input ports given a buffer: $added"
}
