# ----------------------------------------------------------------------------
# repair_dont_use.tcl  Excluded cells for timing repair after placement
# ----------------------------------------------------------------------------
# The repair session after placement does not read the excluded-cell list,
# and it then drove long wires with weak hold buffers (HB1xp67) that cost up
# to 280 ps each. Apply the list before repair.
set_dont_use $::env(DONT_USE_CELLS)
