# ----------------------------------------------------------------------------
# flow.mk  Layout stages of the slice and the top
# ----------------------------------------------------------------------------
FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_ROOT)/tools/pnr.mk

FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 6
SLICE_RUN    ?= base
TOP_RUN      ?= base
PYTHON       ?= python3

# Synthesized netlists and the functional constraints. The flow reads a
# one-line SDC that sources the real file, so that its own source commands
# still find their neighbours.
SLICE_NETLIST ?= build/synth/tau_slice/tau_slice.v
SLICE_SDC     ?= $(FLOW_ROOT)/constraints/tau_slice/func.sdc
TOP_NETLIST   ?= build/synth/tau_top/tau_top.v
TOP_SDC       ?= $(FLOW_ROOT)/constraints/tau_top/func.sdc
SLICE_SDC_ALL := $(wildcard $(dir $(abspath $(SLICE_SDC)))*.sdc)
TOP_SDC_ALL   := $(wildcard $(dir $(abspath $(TOP_SDC)))*.sdc)

# DFFHQx4 has no scan twin, and the stock list is replaced on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

SLICE_WORK    := $(FLOW_BUILD)/tau_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/tau_slice/$(SLICE_RUN)
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/tau_slice/$(SLICE_RUN)
SLICE_STAMPS  := $(SLICE_WORK)/stamps/$(SLICE_RUN)
SLICE_VIEWS   := $(SLICE_WORK)/abstract/$(SLICE_RUN)
TOP_WORK      := $(FLOW_BUILD)/tau_top
TOP_RESULTS   := $(TOP_WORK)/results/asap7/tau_top/$(TOP_RUN)
TOP_REPORTS   := $(TOP_WORK)/reports/asap7/tau_top/$(TOP_RUN)
TOP_STAMPS    := $(TOP_WORK)/stamps/$(TOP_RUN)

# ============================================================================
# Stock flow call and content stamps
# ============================================================================
# $(1) level, $(2) run
define run_flow
$(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_VARIANT=$(2) \
  NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
endef

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
# $(1) stamp, $(2) input files
define write_stamp
@mkdir -p $(dir $(1))
@cat $(2) | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: flow-always
flow-always:

# ============================================================================
# Slice
# ============================================================================
SLICE_FLOORPLAN_INPUTS := $(SLICE_NETLIST) $(SLICE_SDC_ALL) \
  $(FLOW_ROOT)/flow/tau_slice/config.mk $(FLOW_ROOT)/flow/tau_slice/pins.tcl \
  $(FLOW_ROOT)/flow/tau_slice/macros.tcl $(FLOW_ROOT)/flow/tau_slice/grid.tcl \
  $(FLOW_ROOT)/flow/common/scan_swap.tcl $(FLOW_ROOT)/flow/common/taps.tcl \
  $(FLOW_ROOT)/flow/common/floorplan_report.tcl
SLICE_PLACE_INPUTS := $(SLICE_STAMPS)/floorplan.sha256 \
  $(FLOW_ROOT)/flow/common/scan_stitch.tcl $(FLOW_ROOT)/flow/common/place_report.tcl \
  $(FLOW_ROOT)/flow/common/repair_dont_use.tcl

$(SLICE_STAMPS)/floorplan.sha256: $(SLICE_NETLIST) flow-always
	$(call write_stamp,$@,$(SLICE_FLOORPLAN_INPUTS))

$(SLICE_STAMPS)/place.sha256: $(SLICE_STAMPS)/floorplan.sha256 flow-always
	$(call write_stamp,$@,$(SLICE_PLACE_INPUTS))

$(SLICE_STAMPS)/abstract.sha256: $(SLICE_STAMPS)/route.sha256 flow-always
	$(call write_stamp,$@,$(SLICE_STAMPS)/route.sha256 $(FLOW_ROOT)/flow/common/abstract.tcl)

$(SLICE_RESULTS)/2_floorplan.def: $(SLICE_STAMPS)/floorplan.sha256
	mkdir -p $(SLICE_RESULTS)
	cp $(abspath $(SLICE_NETLIST)) $(SLICE_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SLICE_SDC))" > $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call run_flow,tau_slice,$(SLICE_RUN)) do-1_synth do-floorplan

$(SLICE_RESULTS)/3_place.def: $(SLICE_STAMPS)/place.sha256 $(SLICE_RESULTS)/2_floorplan.def
	$(call run_flow,tau_slice,$(SLICE_RUN)) do-place do-3_6_place_repair_timing

$(SLICE_VIEWS)/tau_slice.lef: $(SLICE_STAMPS)/abstract.sha256 $(SLICE_RESULTS)/6_final.def
	mkdir -p $(SLICE_VIEWS)
	rm -rf $(SLICE_VIEWS)/sdc
	mkdir -p $(SLICE_VIEWS)/sdc
	for file in $(SLICE_SDC_ALL); do grep -v set_driving_cell $$file > $(SLICE_VIEWS)/sdc/$$(basename $$file); done
	echo "source $(SLICE_VIEWS)/sdc/$(notdir $(SLICE_SDC))" > $(SLICE_VIEWS)/abstract.sdc
	$(call run_flow,tau_slice,$(SLICE_RUN)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	  CORNERS=fast ABSTRACT_SDC=$(SLICE_VIEWS)/abstract.sdc ABSTRACT_DIR=$(SLICE_VIEWS) RUN_LOG_NAME_STEM=abstract_fast
	$(call run_flow,tau_slice,$(SLICE_RUN)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	  CORNERS=typ ABSTRACT_SDC=$(SLICE_VIEWS)/abstract.sdc ABSTRACT_DIR=$(SLICE_VIEWS) RUN_LOG_NAME_STEM=abstract_typ
	$(call run_flow,tau_slice,$(SLICE_RUN)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	  CORNERS=slow ABSTRACT_SDC=$(SLICE_VIEWS)/abstract.sdc ABSTRACT_DIR=$(SLICE_VIEWS) RUN_LOG_NAME_STEM=abstract_slow

$(SLICE_STAMPS)/cts.sha256: $(SLICE_STAMPS)/place.sha256 flow-always
	$(call write_stamp,$@,$(SLICE_STAMPS)/place.sha256 $(FLOW_ROOT)/flow/common/cts_pre.tcl \
	  $(FLOW_ROOT)/flow/common/cts_post.tcl $(FLOW_ROOT)/flow/common/port_buffers.tcl)

$(SLICE_STAMPS)/route.sha256: $(SLICE_STAMPS)/cts.sha256 flow-always
	$(call write_stamp,$@,$(SLICE_STAMPS)/cts.sha256 $(FLOW_ROOT)/flow/common/route_pre.tcl)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts.sha256 $(SLICE_RESULTS)/3_place.def
	$(call run_flow,tau_slice,$(SLICE_RUN)) do-cts

$(SLICE_RESULTS)/5_route.odb: $(SLICE_STAMPS)/route.sha256 $(SLICE_RESULTS)/4_cts.odb
	$(call run_flow,tau_slice,$(SLICE_RUN)) do-grt do-route

$(SLICE_RESULTS)/6_final.def: $(SLICE_RESULTS)/5_route.odb
	$(call run_flow,tau_slice,$(SLICE_RUN)) do-finish do-gds

.PHONY: floorplan-slice place-slice cts-slice route-slice final-slice abstract-slice
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.def
place-slice: $(SLICE_RESULTS)/3_place.def
cts-slice: $(SLICE_RESULTS)/4_cts.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
final-slice: $(SLICE_RESULTS)/6_final.def
abstract-slice: $(SLICE_VIEWS)/tau_slice.lef

# ============================================================================
# Top
# ============================================================================
TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SDC_ALL) $(SLICE_STAMPS)/abstract.sha256 \
  $(FLOW_ROOT)/flow/tau_top/config.mk $(FLOW_ROOT)/flow/tau_top/floorplan.tcl \
  $(FLOW_ROOT)/flow/tau_top/pins.tcl $(FLOW_ROOT)/flow/tau_top/regions.tcl \
  $(FLOW_ROOT)/flow/tau_top/grid.tcl $(FLOW_ROOT)/flow/common/scan_swap.tcl \
  $(FLOW_ROOT)/flow/common/taps.tcl $(FLOW_ROOT)/flow/common/floorplan_report.tcl
TOP_PLACE_INPUTS := $(TOP_STAMPS)/floorplan.sha256 \
  $(FLOW_ROOT)/flow/common/scan_stitch.tcl $(FLOW_ROOT)/flow/common/place_report.tcl \
  $(FLOW_ROOT)/flow/common/repair_dont_use.tcl

$(TOP_STAMPS)/floorplan.sha256: $(TOP_NETLIST) $(SLICE_STAMPS)/abstract.sha256 flow-always
	$(call write_stamp,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.sha256: $(TOP_STAMPS)/floorplan.sha256 flow-always
	$(call write_stamp,$@,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/2_floorplan.def: $(TOP_STAMPS)/floorplan.sha256 $(SLICE_VIEWS)/tau_slice.lef
	mkdir -p $(TOP_RESULTS)
	cp $(abspath $(TOP_NETLIST)) $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(TOP_SDC))" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.def: $(TOP_STAMPS)/place.sha256 $(TOP_RESULTS)/2_floorplan.def
	$(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) do-place do-3_6_place_repair_timing

$(TOP_STAMPS)/cts.sha256: $(TOP_STAMPS)/place.sha256 flow-always
	$(call write_stamp,$@,$(TOP_STAMPS)/place.sha256 $(FLOW_ROOT)/flow/common/cts_pre.tcl \
	  $(FLOW_ROOT)/flow/common/cts_post.tcl $(FLOW_ROOT)/flow/common/port_buffers.tcl \
	  $(FLOW_ROOT)/flow/tau_top/cts_pre.tcl $(FLOW_ROOT)/flow/tau_top/cts_post.tcl \
	  $(FLOW_ROOT)/flow/tau_top/port_clock.tcl)

$(TOP_STAMPS)/route.sha256: $(TOP_STAMPS)/cts.sha256 flow-always
	$(call write_stamp,$@,$(TOP_STAMPS)/cts.sha256 $(FLOW_ROOT)/flow/common/route_pre.tcl \
	  $(FLOW_ROOT)/flow/common/route_post.tcl $(FLOW_ROOT)/flow/tau_top/final_pre.tcl)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha256 $(TOP_RESULTS)/3_place.def
	$(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sha256 $(TOP_RESULTS)/4_cts.odb
	$(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) do-grt do-route

# ECO passes on the routed top
# Each pass in TOP_ECO_PASSES gets a session that repairs the routed layout
# against one set of constraints: flow/tau_top/eco_PASS.sdc where it exists,
# else the mode's own constraints/tau_top/PASS.sdc. The scan_enable pass
# sizes the scan-enable tree for slew, the shift pass leaves the scan flops'
# D pins out of its hold repair, and the last pass mends the paths that
# sign-off reads worse than the flow (see those files). The layout of the
# threshold-voltage step below stands for the fill stage, which the flow
# would otherwise copy from the router's result. The flow's run target does not pass on the router's
# exit status, so each pass is judged by the layout that it writes.
TOP_ECO_PASSES ?= scan_enable shift func mbist last
top_eco_sdc = $(firstword $(wildcard $(FLOW_ROOT)/flow/tau_top/eco_$(1).sdc) $(FLOW_ROOT)/constraints/tau_top/$(1).sdc)

# The last step of the ECO takes cells of the port branches to a faster
# threshold voltage where the open extraction, which equals sign-off's, puts
# a branch too far from the mean clock arrival (flow/tau_top/eco_port_vt.tcl),
# and then checks the swaps under the constraints of the other modes that
# clock the branches.
RC_EXTRACTOR        ?= openroad
TOP_PORT_VT_CHECKS  ?= shift mbist

$(TOP_STAMPS)/eco.sha256: $(TOP_STAMPS)/route.sha256 flow-always
	$(call write_stamp,$@,$(TOP_STAMPS)/route.sha256 $(FLOW_ROOT)/flow/common/eco.tcl \
	  $(FLOW_ROOT)/flow/common/port_buffers.tcl $(FLOW_ROOT)/flow/common/eco_lane_inputs.tcl $(ECO_REPAIR_TCL) $(TOP_SDC_ALL) \
	  $(FLOW_ROOT)/flow/tau_top/eco_port_clock.tcl $(FLOW_ROOT)/flow/tau_top/eco_test_clock.tcl \
	  $(FLOW_ROOT)/flow/tau_top/eco_hold_cells.tcl $(FLOW_ROOT)/flow/tau_top/port_branches.tcl \
	  $(FLOW_ROOT)/flow/common/eco_setup_swap.tcl $(FLOW_ROOT)/flow/common/write_def.tcl \
	  $(FLOW_ROOT)/flow/tau_top/port_rc.tcl $(FLOW_ROOT)/flow/tau_top/eco_port_vt.tcl \
	  $(foreach pass,$(TOP_ECO_PASSES),$(call top_eco_sdc,$(pass))))

$(TOP_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/eco.sha256 $(TOP_RESULTS)/5_route.odb
	input=5_route.odb; pass=0; \
	for mode in $(TOP_ECO_PASSES); do \
	  pass=$$((pass + 1)); output=5_4_eco_$${pass}_$$mode.odb; \
	  sdc=$(FLOW_ROOT)/flow/tau_top/eco_$$mode.sdc; \
	  test -f $$sdc || sdc=$(FLOW_ROOT)/constraints/tau_top/$$mode.sdc; \
	  rm -f $(TOP_RESULTS)/$$output; \
	  $(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) \
	    ECO_MODE=$$mode ECO_SDC=$$sdc \
	    ECO_INPUT=$$input ECO_OUTPUT=$$output RUN_LOG_NAME_STEM=5_4_eco_$${pass}_$$mode; \
	  test -f $(TOP_RESULTS)/$$output || exit 1; \
	  input=$$output; \
	done; \
	rm -f $(TOP_RESULTS)/5_5_port_rc.def $(TOP_RESULTS)/5_5_port_rc.spef $(TOP_RESULTS)/5_5_port_vt.*; \
	$(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_def.tcl DEF_INPUT=$$input DEF_OUTPUT=5_5_port_rc.def \
	  RUN_LOG_NAME_STEM=5_5_port_def; \
	test -f $(TOP_RESULTS)/5_5_port_rc.def || exit 1; \
	$(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) OPENROAD_EXE=$(RC_EXTRACTOR) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/tau_top/port_rc.tcl RC_DEF=5_5_port_rc.def RC_SPEF=5_5_port_rc.spef \
	  RUN_LOG_NAME_STEM=5_5_port_rc; \
	test -f $(TOP_RESULTS)/5_5_port_rc.spef || exit 1; \
	$(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/tau_top/eco_port_vt.tcl ECO_INPUT=$$input ECO_OUTPUT=5_5_port_vt.odb \
	  ECO_SDC=$(FLOW_ROOT)/constraints/tau_top/func.sdc PORT_VT_SPEF=5_5_port_rc.spef \
	  PORT_VT_SWAPS=5_5_port_vt.swaps RUN_LOG_NAME_STEM=5_5_port_vt; \
	test -f $(TOP_RESULTS)/5_5_port_vt.odb || exit 1; \
	for mode in $(TOP_PORT_VT_CHECKS); do \
	  $(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/tau_top/eco_port_vt.tcl ECO_INPUT=$$input PORT_VT_VERIFY=1 \
	    ECO_SDC=$(FLOW_ROOT)/constraints/tau_top/$$mode.sdc PORT_VT_SPEF=5_5_port_rc.spef \
	    PORT_VT_SWAPS=5_5_port_vt.swaps PORT_VT_VERIFIED=5_5_port_vt.$$mode \
	    RUN_LOG_NAME_STEM=5_5_port_vt_$$mode; \
	  test -f $(TOP_RESULTS)/5_5_port_vt.$$mode || exit 1; \
	done; \
	cp $(TOP_RESULTS)/5_5_port_vt.odb $@

$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/6_1_fill.odb $(SLICE_RESULTS)/6_final.def
	$(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) \
	  ADDITIONAL_GDS=$(SLICE_RESULTS)/6_final.gds do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

TOP_VIEWS := $(TOP_WORK)/abstract/$(TOP_RUN)

$(TOP_VIEWS)/tau_top.lef: $(TOP_RESULTS)/6_final.def $(FLOW_ROOT)/flow/common/abstract.tcl
	mkdir -p $(TOP_VIEWS)
	rm -rf $(TOP_VIEWS)/sdc
	mkdir -p $(TOP_VIEWS)/sdc
	for file in $(TOP_SDC_ALL); do grep -v set_driving_cell $$file > $(TOP_VIEWS)/sdc/$$(basename $$file); done
	echo "source $(TOP_VIEWS)/sdc/$(notdir $(TOP_SDC))" > $(TOP_VIEWS)/abstract.sdc
	for corner in fast typ slow; do \
	  $(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	    CORNERS=$$corner ABSTRACT_SDC=$(TOP_VIEWS)/abstract.sdc ABSTRACT_DIR=$(TOP_VIEWS) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# Port stage clock arrivals by lane, one session a corner, after the tree
# (placement parasitics) and on the final layout (its extracted SPEF)
.PHONY: port-spread-top
port-spread-top:
	for stage in cts final; do \
	  if [ $$stage = cts ]; then db=4_cts.odb; spef=; else db=6_final.odb; spef=6_final.spef; fi; \
	  test -f $(TOP_RESULTS)/$$db || continue; \
	  for corner in slow typ fast; do \
	    $(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) run \
	      RUN_SCRIPT=$(FLOW_ROOT)/scripts/port_clock/spread.tcl CORNERS=$$corner \
	      SPREAD_DB=$$db SPREAD_SPEF=$$spef SPREAD_OUT=$(TOP_REPORTS)/port_spread_$${stage}_$$corner.txt \
	      RUN_LOG_NAME_STEM=port_spread_$${stage}_$$corner > /dev/null || exit 1; \
	    cat $(TOP_REPORTS)/port_spread_$${stage}_$$corner.txt; \
	  done; \
	done

# Port tree arrivals against the core mean on the tree stage's estimate and
# on extraction, both of the final layout, one session a corner
.PHONY: port-wire-top
port-wire-top:
	for corner in slow fast; do \
	  $(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS) run \
	    RUN_SCRIPT=$(FLOW_ROOT)/scripts/port_clock/wire_rc.tcl CORNERS=$$corner \
	    WIRE_DB=6_final.odb WIRE_SPEF=6_final.spef WIRE_OUT=$(TOP_REPORTS)/port_wire_$$corner.txt \
	    RUN_LOG_NAME_STEM=port_wire_$$corner > /dev/null || exit 1; \
	  cat $(TOP_REPORTS)/port_wire_$$corner.txt; \
	done

.PHONY: floorplan-top place-top cts-top route-top eco-top final-top abstract-top
floorplan-top: $(TOP_RESULTS)/2_floorplan.def
place-top: $(TOP_RESULTS)/3_place.def
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_route.odb
eco-top: $(TOP_RESULTS)/6_1_fill.odb
final-top: $(TOP_RESULTS)/6_final.def
abstract-top: $(TOP_VIEWS)/tau_top.lef

# ============================================================================
# Pictures and floorplan check
# ============================================================================
.PHONY: pictures pictures-routed check-floorplan
pictures: $(SLICE_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	$(PYTHON) $(FLOW_ROOT)/scripts/layout_picture.py --level tau_slice --pixels 640 \
	  --def $(SLICE_RESULTS)/3_place.def --output $(FLOW_ROOT)/doc/images/tau_slice_placed.png
	$(PYTHON) $(FLOW_ROOT)/scripts/layout_picture.py --level tau_top --pixels 1000 \
	  --def $(TOP_RESULTS)/3_place.def --lef $(SLICE_VIEWS)/tau_slice.lef \
	  --output $(FLOW_ROOT)/doc/images/tau_top_placed.png

pictures-routed: $(SLICE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	$(PYTHON) $(FLOW_ROOT)/scripts/layout_picture.py --level tau_slice --pixels 420 \
	  --def $(SLICE_RESULTS)/6_final.def --output $(FLOW_ROOT)/doc/images/tau_slice_routed.png
	$(PYTHON) $(FLOW_ROOT)/scripts/layout_picture.py --level tau_top --pixels 700 \
	  --def $(TOP_RESULTS)/6_final.def --lef $(SLICE_VIEWS)/tau_slice.lef \
	  --output $(FLOW_ROOT)/doc/images/tau_top_routed.png

check-floorplan: $(SLICE_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level tau_slice \
	  --def $(SLICE_RESULTS)/3_place.def --config $(FLOW_ROOT)/flow/tau_slice/config.mk
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level tau_top \
	  --def $(TOP_RESULTS)/3_place.def --config $(FLOW_ROOT)/flow/tau_top/config.mk \
	  --lef $(SLICE_VIEWS)/tau_slice.lef
