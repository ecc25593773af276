# ----------------------------------------------------------------------------
# port_buffers.tcl  A buffer on every input port
# ----------------------------------------------------------------------------
# Each input other than a clock that meets anything but a buffer or a hold
# buffer (BUF*, HB*) gets a buffer of PORT_BUFFER_CELL, kept out of the
# repairs' reach. Sets ::port_buffers_added and ::port_buffers_new, the new
# instances.

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set ::port_buffers_added 0
set ::port_buffers_new {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  set buffered [llength $loads]
  foreach iterm $loads {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered || [llength $loads] == 0} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  lappend ::port_buffers_new [get_full_name $buffer]
  incr ::port_buffers_added
}
