# ----------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a laid-out database for simulation
# ----------------------------------------------------------------------------
# Taps, fillers and decaps have no logic and are left out.
read_db $::env(GATE_DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(GATE_NETLIST)
