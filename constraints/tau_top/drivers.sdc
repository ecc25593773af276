# ----------------------------------------------------------------------------
# drivers.sdc  Port drivers and loads of the top
# ----------------------------------------------------------------------------

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads
set_load 10 [all_outputs]
