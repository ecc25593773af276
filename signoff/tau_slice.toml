# ----------------------------------------------------------------------------
# tau_slice.toml  Sign-off configuration of the slice partition
# ----------------------------------------------------------------------------
include = "signoff/tau_slice.limits.toml"
design  = "designs/tau_slice.json"

# ============================================================================
# Views
# ============================================================================
[vars]
results = "build/flow/tau_slice/results/asap7/tau_slice/base"

[files]
synth = "build/synth/tau_slice/tau_slice.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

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

# ============================================================================
# Coverage
# ============================================================================
[[coverage.exclude]]
module = "tau_slice_ctrl"
text   = ["default: begin"]
reason = "the phase register is loaded only with its five named codes, so no input reaches the arm for the three unused codes"

# ============================================================================
# Structure
# ============================================================================
# The widest configuration field, a 30-bit key boundary, takes cfg_data[29:0].
[[allow]]
what   = "unread_input"
names  = ["cfg_data[30]", "cfg_data[31]"]
reason = "no slice configuration field is wider than 30 bits"

# The merge outputs every current-frame entry with its age set to 0, so the
# age field of a current entry (bits 9:6) is never read.
[[allow]]
what   = "unread_input"
names  = ["cur_data[6]", "cur_data[7]", "cur_data[8]", "cur_data[9]"]
reason = "the age of a current-frame entry is replaced by 0 in the merge"

