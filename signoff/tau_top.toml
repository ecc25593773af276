# ----------------------------------------------------------------------------
# tau_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/tau_top.limits.toml", "signoff/tau_top.bumps.toml"]
design  = "designs/tau_top.json"

# The bus clock is divided from the core clock outside the block with aligned
# rising edges, so paths between the two are timed as synchronous.
related_clocks = [["clk_core", "clk_bus"]]

# ============================================================================
# Views
# ============================================================================
[vars]
slice_views   = "build/flow/tau_slice/abstract/base"
slice_results = "build/flow/tau_slice/results/asap7/tau_slice/base"
results       = "build/flow/tau_top/results/asap7/tau_top/base"

[files]
synth = "build/synth/tau_top/tau_top.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tau_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tau_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tau_top/mbist.sdc"]

# ============================================================================
# Macros
# ============================================================================
# The kit's model ORs a write into the old word; the project's own model
# replaces it.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Hardened slice, with the views that the layout flow writes for it
[[macro]]
name = "tau_slice"
lef  = "$slice_views/tau_slice.lef"
gds  = "$slice_results/6_final.gds"
lib  = { slow = "$slice_views/tau_slice_slow.lib", typical = "$slice_views/tau_slice_typ.lib", fast = "$slice_views/tau_slice_fast.lib" }

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_bus_n"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_bus_n"]
modes  = ["shift"]
reason = "in shift the resets are timed against test_clk like every other port and hold the synchronizers off the chains"

# Scan ports in the functional modes. The chains' last flops sit in the core
# domain and the ports are timed on test_clk; with test_se held at 0 a scan
# input is never taken and a scan output carries nothing that is used. The
# chains are stitched by location, so the last flop of a chain moves with the
# placement. The scan trace of the routed netlists (make gate) walks every
# chain from test_si through buffers and inverters to its test_so, so each
# test_so carries a chain's last flop; the entry takes any start point.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["test_so"]
modes  = ["func", "mbist"]
reason = "scan chain ends; test_se is held at 0 in this mode, and shift mode times the chains on test_clk"

[[crossing]]
scheme = "other"
from   = ["test_si"]
to     = ["g_slice[*].u_slice.test_si"]
modes  = ["func", "mbist"]
reason = "scan chain heads; test_se is held at 0 in this mode, so the slices take no scan input"

[[crossing]]
scheme = "synchroniser"
from   = ["test_trst_n"]
to     = ["u_mbist_ctrl.u_sync_trst.*"]
reason = "the TAP reset ends a BIST session through a two-stage synchronizer in the core domain"

[[crossing]]
scheme = "other"
from   = ["test_trst_n"]
to     = ["u_tap.*"]
reason = "IEEE 1149.1 TAP reset, asynchronous by the standard; the TAP stays in Test-Logic-Reset while TMS is high at its release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.command_q*"]
reason = "MBIST_CMD request, a level from the TAP's Update-DR into a two-stage synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.done*", "u_mbist_ctrl.refused*"]
reason = "BIST done and refused flags into two-stage synchronizers on test_clk"

[[crossing]]
scheme   = "qualified"
from     = ["u_mbist_ctrl.pass*", "u_mbist_ctrl.fail_map*"]
gated_by = ["u_tap.u_sync_done.*"]
reason   = "pass and the fail map are written only at the end of a run, while done is low, and are never cleared, so they are stable while the synchronized done is high, which is when the TAP captures them"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { test_se = 0, test_mode = 0 }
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
# Registers are word-aligned (interface specification, section 3): address
# bits 1:0 and the protection bits are ignored, and no register field is
# wider than 30 bits.
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]",
          "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]",
          "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "word-aligned registers, protection ignored, and no field above bit 29"

# Responses are OKAY (00) or SLVERR (10) only.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low bit is 0"
