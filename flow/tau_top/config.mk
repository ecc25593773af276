# ----------------------------------------------------------------------------
# config.mk  Layout settings of the top level
# ----------------------------------------------------------------------------
FLOW_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_COMMON    := $(abspath $(FLOW_LEVEL_DIR)../common)
FLOW_TOP       := $(abspath $(FLOW_LEVEL_DIR))

export DESIGN_NAME     = tau_top
export DESIGN_NICKNAME = tau_top
export PLATFORM        = asap7

# ============================================================================
# Libraries and corners
# ============================================================================
# SLICE_VIEWS names the folder of the placed slice's LEF and timing views.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tau_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tau_slice_fast.lib
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tau_slice_typ.lib
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/tau_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/tau_slice_slow.lib
export GDS_ALLOW_EMPTY = fakeram_256x64

# ============================================================================
# Floorplan
# ============================================================================
# L outline on a grid of 4 x 3 slice tiles with 12 um channels, the notch
# over the east three tiles of the north row. Tile origins step from the
# channel on the site and track grids, so no channel exceeds 12 um.
export DIE_AREA        = 0 0  744.024 0  744.024 335.418  195.006 335.418  195.006 497.082  0 497.082
export CORE_AREA       = 0.540 0.540  743.484 0.540  743.484 334.878  194.466 334.878  194.466 496.542  0.540 496.542
export FOOTPRINT_TCL   = $(FLOW_TOP)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/scan_swap.tcl
# Regions of the registers at the pins (regions.tcl): a band of rows along
# the die edge for the ports of the lane directions in REGION_PORTS, filled
# to the given share, and the channel beside the pins of the slices in
# REGION_SLICES from the first distance below their lowest pin to the second
# above their highest, in microns
export REGION_PORTS        = map
export REGION_SLICES       =
export REGION_EDGE_ROWS    = 16
export REGION_EDGE_FILL    = 0.3
export REGION_PIN_REACH    = 40 0
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL     = $(FLOW_COMMON)/taps.tcl
export TAP_ROW_MIN_WIDTH = 4
export PDN_TCL         = $(FLOW_TOP)/grid.tcl
export POST_PDN_TCL    = $(FLOW_COMMON)/floorplan_report.tcl

# ============================================================================
# Routing layers
# ============================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/scan_stitch.tcl
# The crossbar's storage sits behind hundreds of clock gates; chains that
# hop between their branches took 9,500 hold buffers on scan inputs.
export SCAN_GROUP_BY_CLOCK    = 1
export TNS_END_PERCENT        = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_COMMON)/repair_dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/place_report.tcl

# ============================================================================
# Clock tree
# ============================================================================
# The slices stay on the tree as sinks; their views carry their own insertion
# delay, which the tree builder balances against the top's registers. Timing
# repair runs in POST_CTS_TCL, after the SDC is read again against the tree.
export FLOW_SDC_FILE          = $(abspath $(FLOW_LEVEL_DIR)../../constraints/tau_top/func.sdc)
export PRE_CTS_TCL            = $(FLOW_TOP)/cts_pre.tcl
export PORT_BUFFER_CELL       = BUFx3_ASAP7_75t_SL
export POST_CTS_TCL           = $(FLOW_TOP)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -max_skew 30
export MACRO_CLOCK_MASTERS    =
export MACRO_CLOCK_LEVELS     = 0
export MACRO_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_R
# The bus clock has a small tree, and its paths to and from the core clock
# are timed as synchronous, so its root is delayed to the core tree's latency.
export CLOCK_BALANCE          = clk_bus clk_core
export CLOCK_DELAY_CELL       = BUFx4_ASAP7_75t_R
# Each lane port stage hangs on a branch of its own (port_clock.tcl), fed
# from a core tree net within the tap range, in microns, and brought to the
# core mean within the offset goal, in ps, where a tap allows. The branch
# buffers are of the core tree's threshold voltage, so that they scale with
# it from FF to SS.
export PORT_CLOCK_BUFFER      = BUFx12f_ASAP7_75t_R
export PORT_CLOCK_TREE_CELLS  = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
                                BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export PORT_CLOCK_TAP_RANGE   = 60
export PORT_CLOCK_OFFSET_GOAL = 4
export PORT_CLOCK_WIRE_WEIGHT = 0.5
# A tap's wire takes a repeater every span, in microns, kept this far off
# the slices and off the notch, whose south-west corner is given here.
export PORT_CLOCK_REPEATER    = BUFx6f_ASAP7_75t_R
export PORT_CLOCK_REPEAT_SPAN = 60
export PORT_CLOCK_KEEPOUT     = 1.6
export PORT_CLOCK_NOTCH       = 195.006 335.418
# Aim of each direction's branches against the core mean, in ps at each
# corner of CORNERS: the current ports a little late at SS and early at FF,
# for their inputs' setup and hold; the map ports early at FF for the hold
# of map_ready, and on the mean at SS, where their outputs leave 18 ps.
export PORT_CLOCK_AIM_CUR     = 6 -6
export PORT_CLOCK_AIM_MAP     = 0 -6
export PORT_CLOCK_TAP_TRIALS  = 6
# Sites kept free on either side of each hub clock buffer (cts_post.tcl)
export CLOCK_BUFFER_PADDING   = 8
export HOLD_SLACK_MARGIN      = 4
export SETUP_SLACK_MARGIN     = 0
export SKIP_LAST_GASP         = 1

# ============================================================================
# Routing and finishing
# ============================================================================
export SKIP_INCREMENTAL_REPAIR = 0
export USE_FILL                = 0
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_COMMON)/route_pre.tcl
# The channels between tiles carry every lane and link: with a quarter of
# each layer held back, global routing overflowed by 16,000 tracks, and with
# a tenth it left one gcell edge over.
export GRT_LAYER_ADJUSTMENT    = 0.10
export GRT_HOLD_MARGIN         = -1000
export POST_DETAIL_ROUTE_TCL   = $(FLOW_COMMON)/route_post.tcl
export DETAILED_ROUTE_CALLS    = 2
export PRE_FINAL_REPORT_TCL    = $(FLOW_TOP)/final_pre.tcl

# ============================================================================
# ECO
# ============================================================================
# Hold is repaired with a margin for the difference between the flow's
# extraction and sign-off's; setup is held where it stands.
export ECO_HOLD_MARGIN  = 20
export ECO_SETUP_MARGIN = 0
# The lane inputs have no setup room for that margin at SS. Their paths are
# held out of the margin's repair and repaired to a margin of their own
# (eco_lane_inputs.tcl).
export ECO_LANE_INPUTS       = cur_valid* cur_last* cur_data* map_ready*
# The flow's extraction read these paths 5.3 ps better than sign-off did
# in run r23, so their own margin is 6 ps.
export ECO_LANE_HOLD_MARGIN  = 6
# Buffers that the lane inputs' hold repair may not use, at the tree stage
# and in the ECO: all but SLVT, whose delay grows least from FF to SS.
export LANE_HOLD_DONT_USE    = BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L
# The lane port branches are trimmed on the extracted layout in the first
# pass (eco_port_clock.tcl); a branch later than the late limit, in ps, with
# no delay cell to take out is fed from further up the core tree.
export ECO_CLOCK_TCL         = $(FLOW_TOP)/eco_port_clock.tcl
export ECO_CLOCK_MODE        = scan_enable
# In the shift pass the core clock multiplexer's test input is fed from the
# test_clk port's net through one buffer, and every delay chain of the test
# clock's tree loses the same step, within the tolerance, in ps, at each
# corner, by a cut whose new wire stays within the reach, in um
# (eco_test_clock.tcl). The step and the chains' buffers scale differently
# from FF to SS (1.44 and 1.7 to 1.9 times in run r35), so the closest run of
# buffers can miss the step by most of one buffer's delay at FF (10 to 12
# ps) at one corner. The pass's hold repair takes up the rest.
export ECO_TEST_CLOCK_TCL    = $(FLOW_TOP)/eco_test_clock.tcl
export ECO_TEST_CLOCK_MODE   = shift
export TEST_CLOCK_FEED_PIN   = u_clock_mux_core.u_mux/B1
export TEST_CLOCK_FEED_CELL  = $(PORT_BUFFER_CELL)
export TEST_CLOCK_STEP_TOLERANCE = 8
export TEST_CLOCK_CUT_REACH  = 10
# In the last pass, the register inputs in HOLD_CELL_PINS get delay cells of
# their own (eco_hold_cells.tcl). Lane 6's capture_data[47] missed hold at
# sign-off by 3.0 ps at FF in func and 5.4 ps in shift, and the repair could
# not mend it, since its input's buffer also feeds a load with little setup
# (run r35). Two SLVT buffers give about 14 ps at FF; the register's setup
# at SS has 41.6 ps to give.
export ECO_HOLD_CELLS_TCL    = $(FLOW_TOP)/eco_hold_cells.tcl
export ECO_HOLD_CELLS_MODE   = last
export HOLD_CELL_MASTER      = BUFx2_ASAP7_75t_SL
export HOLD_CELL_COUNT       = 2
export HOLD_CELL_PINS        = u_lane_pipe.g_lane[6].u_cur_port.capture_data[47]$$_DFFE_PP_/D
# In the functional pass, after its repair, the registers that launch paths
# under the setup margin, in ps, take the SLVT cell of their function if
# every path from them keeps the hold margin (eco_setup_swap.tcl). The
# margins cover the difference between the flow's extraction and sign-off's
# (8.0 ps of setup at the worst end of run r33).
export ECO_SWAP_MODE         = func
export ECO_SWAP_SETUP_MARGIN = 12
export ECO_SWAP_HOLD_MARGIN  = 8
export ECO_SWAP_LIMIT        = 200
export ECO_CLOCK_LATE        = 10
# After the passes, cells of each port branch that lies more than the limit,
# in ps, from the mean clock arrival at a corner, on the open extraction,
# take a faster threshold voltage while the slack of the branch's paths
# stays at or above the margin, in ps, or where it was (eco_port_vt.tcl).
# The limit leaves 2.7 ps of the specification's 35.7 ps.
export PORT_VT_LIMIT         = 33
export PORT_VT_MARGIN        = 0.5
