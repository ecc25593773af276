# ----------------------------------------------------------------------------
# cts_post.tcl  Top's hook after the clock tree
# ----------------------------------------------------------------------------
# The port tree comes first, so that the bus clock's balance and the timing
# repair see the port registers on it.
source [file join [file dirname [info script]] port_clock.tcl]
source [file join [file dirname [info script]] .. common cts_post.tcl]

# Port branches trimmed after the repair
port_clock_trim
