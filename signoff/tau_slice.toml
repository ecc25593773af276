# ----------------------------------------------------------------------------
# tau_slice.toml  Sign-off configuration of the slice partition
# ----------------------------------------------------------------------------
include = "signoff/tau_slice.limits.toml"
design  = "designs/tau_slice.json"

# ============================================================================
# Views
# ============================================================================
[files]
synth = "build/synth/tau_slice/tau_slice.v"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tau_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tau_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tau_slice/mbist.sdc"]

# ============================================================================
# Macros
# ============================================================================
# The kit's model ORs a write into the old word; the project's own model
# replaces it.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ============================================================================
# Port budgets
# ============================================================================
# Every slice port meets a hub or channel register at the top. Of the 714 ps
# period, 350 ps is left outside the slice on each side for the top's register,
# the channel wire with its repeaters and the slice's port buffer. In shift the
# scan ports run straight to the top's test ports, which keep 5 of the 10 ns,
# so the slice leaves 6 ns outside to cover the top's wiring.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { test_se = 0 }
ports  = ["test_si*", "test_so*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties the scan outputs low"
