# ----------------------------------------------------------------------------
# eco_repair.tcl  Routed-layout repair call of the ECO stage
# ----------------------------------------------------------------------------
# laypnr's repair of a routed design times on extracted parasitics, routes
# each round's changes and extracts again, and takes back a round that loses.
repair_routed_timing \
  -hold_margin   $::env(ECO_HOLD_MARGIN) \
  -setup_margin  $::env(ECO_SETUP_MARGIN) \
  -extract_args  [list -exact -ext_model_file $::env(RCX_RULES)]
