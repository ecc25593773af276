# ----------------------------------------------------------------------------
# eco_shift.sdc  Repair-only constraints of the shift pass
# ----------------------------------------------------------------------------
# Shift mode times the mission inputs against test_clk, and with them the
# paths into the functional D pins of the scan flops, which test_se = 1
# deselects. The port stages of the lanes are clocked later than the mean
# test_clk arrival at the fast corner, so those paths read a few ps of hold
# slack, and the shift pass used to lay hold buffers on them: about 180 ps of
# delay at the slow corner on each current-lane input, which then missed
# setup in the mission modes by up to 167 ps. This pass repairs shift mode
# with the scan flops' D pins out of its hold repair; the mission modes'
# passes before it keep their hold. Sign-off still times those paths in
# shift mode. It is not a sign-off mode.
source [file join [file dirname [info script]] ../../constraints/tau_top/shift.sdc]
set eco_shift_data_pins {}
foreach eco_cell [get_cells -hierarchical *] {
  if {[string match SDFH* [get_property $eco_cell ref_name]]} {
    lappend eco_shift_data_pins [get_pins -of_objects $eco_cell -filter "name == D"]
  }
}
set_false_path -hold -to $eco_shift_data_pins
