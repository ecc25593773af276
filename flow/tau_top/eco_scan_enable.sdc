# ----------------------------------------------------------------------------
# eco_scan_enable.sdc  Repair-only constraints for the scan-enable tree
# ----------------------------------------------------------------------------
# Every mode holds test_se constant, and the timer gives a net behind a
# constant no slew, so no repair sees the scan-enable tree, which sign-off
# holds to the slew limit all the same. This ECO pass reads the functional
# constraints with test_se free and out of timing, so that the repair sizes
# and buffers that tree for slew alone. It is not a sign-off mode.
source [file join [file dirname [info script]] ../../constraints/tau_top/func.sdc]
unset_case_analysis [get_ports test_se]
set_false_path -from [get_ports test_se]
