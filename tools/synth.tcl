# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------
lassign $argv level out_dir sdc boxes
set sources [lrange $argv 4 end]
file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================
set_thread_count 4

# Slow corner, three Vt flavours, macro last
foreach library $env(SYNTH_LIBERTY) {
    read_liberty $library
}

# Barred cells
# Every flop must have a scan twin for the swap in layout, so DFFHQx4, DFFLQx4
# and the latches go. DFFASRHQNx1 stays for the reset synchronizers and the TAP,
# the only asynchronous-reset registers of the RTL. The platform's bar on the
# narrow xp and x1p cells is kept so that layout sees the same library.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    DHLx*_ASAP7*
    DLLx*_ASAP7*
    SDF*_ASAP7*
    ICGx*_ASAP7*
}

# ============================================================================
# Settings
# ============================================================================

# Registers as written, same polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay modules so that cells count by unit
set_keep_hierarchy -all

# Sources
set read_options [list -top $level]
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# ============================================================================
# Constraints
# ============================================================================
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival once the tree is
# built. Before the tree the helper gives the bare clock, which synthesis would
# charge with its own tree estimate, so a zero latency makes it count ports as
# layout will.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates, clock muxes and macros
set kept_cells [get_cells -quiet -hierarchical {u_icg u_ram}]
foreach mux {u_clock_mux_core u_clock_mux_bus} {
    lappend kept_cells {*}[get_cells -quiet $mux]
}
if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
}

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $out_dir/stages

# Reports
report_results                > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage             > $out_dir/cells_by_module.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_checks -path_count 50  > $out_dir/paths.txt
report_checks -path_count 100000 -format end > $out_dir/endpoints.txt

# Netlist, flat with the unit names kept in the instance paths
write_netlist -flat -paths $out_dir/$level.v
write_register_record -flat $out_dir/registers.tsv
