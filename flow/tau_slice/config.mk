# ----------------------------------------------------------------------------
# config.mk  Layout settings of the slice partition
# ----------------------------------------------------------------------------
FLOW_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_COMMON    := $(abspath $(FLOW_LEVEL_DIR)../common)
FLOW_SLICE     := $(abspath $(FLOW_LEVEL_DIR))

export DESIGN_NAME     = tau_slice
export DESIGN_NICKNAME = tau_slice
export PLATFORM        = asap7

# ============================================================================
# Libraries and corners
# ============================================================================
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export MACRO_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeram_256x64

# ============================================================================
# Floorplan
# ============================================================================
# Width: four macro pairs of 2 x 16.72 um with an 8.64 um pin channel, three
# 0.54 um gaps between pairs and a 0.54 um core margin on each side.
# Height: the two macro rows of 42 um and the logic band between them, 539
# rows of 0.27 um in all (145.530 um) and a 0.54 um margin at each end. The
# routed slice of 551 rows filled 61.7%, and 12 rows less bring the same cells
# to 63.1% of the core.
export DIE_AREA        = 0 0 171.018 146.610
export CORE_AREA       = 0.540 0.540 170.478 146.070
export FOOTPRINT_TCL   = $(FLOW_SLICE)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SLICE)/macros.tcl
export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export TAPCELL_TCL     = $(FLOW_COMMON)/taps.tcl
export TAP_ROW_MIN_WIDTH = 14
export PDN_TCL         = $(FLOW_SLICE)/grid.tcl
export POST_PDN_TCL    = $(FLOW_COMMON)/floorplan_report.tcl

# ============================================================================
# Routing layers
# ============================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/scan_stitch.tcl
export TNS_END_PERCENT        = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_COMMON)/repair_dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/place_report.tcl
export SKIP_REPORT_METRICS    = 0

# ============================================================================
# Clock tree
# ============================================================================
# Timing repair runs in POST_CTS_TCL, after the SDC is read again against the
# built tree, since the port budgets count from the mean register arrival.
export FLOW_SDC_FILE          = $(abspath $(FLOW_LEVEL_DIR)../../constraints/tau_slice/func.sdc)
export PRE_CTS_TCL            = $(FLOW_COMMON)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_COMMON)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -max_skew 30 -distance_between_buffers 50
export MACRO_CLOCK_MASTERS    = fakeram_256x64
export MACRO_CLOCK_LEVELS     = 2
export MACRO_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_R
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
# Setup repair leaves the built tree as it is: its last steps reshape
# clock buffers, which left a weak driver on a wide clock net.
export SKIP_LAST_GASP         = 1

# ============================================================================
# Routing and finishing
# ============================================================================
export SKIP_INCREMENTAL_REPAIR = 0
export USE_FILL                = 0
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_COMMON)/route_pre.tcl
