# ----------------------------------------------------------------------------
# Makefile  Build, checks and sign-off of Windflower-TAU
# ----------------------------------------------------------------------------
SHELL := /bin/bash

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# ============================================================================
# Sources
# ============================================================================
PACKAGE_RTL := rtl/common/tau_pkg.sv
COMMON_RTL  := $(PACKAGE_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL   := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL     := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

SLICE_FUNC_SDC    := constraints/tau_slice/func.sdc
TOP_FUNC_SDC      := constraints/tau_top/func.sdc
SLICE_CONSTRAINTS := $(sort $(wildcard constraints/tau_slice/*.sdc))
TOP_CONSTRAINTS   := $(sort $(wildcard constraints/tau_top/*.sdc))

# ============================================================================
# Content stamps
# ============================================================================
# A stage depends on a stamp that holds the sha256 of its inputs and settings.
# The stamp is rewritten only when that content changes, so an unchanged input
# with a new date rebuilds nothing, and a fresh checkout rebuilds everything.
# A missing input makes sha256sum fail, and with it the stage.

# content_stamp: stamp file, input files, settings
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(strip $(3))'; sha256sum $(2); } > $$@.next
	@if cmp -s $$@.next $$@; then rm -f $$@.next; else mv $$@.next $$@; echo "inputs changed: $$@"; fi
endef

FORCE:

# ============================================================================
# Tool includes
# ============================================================================
# Synthesis and equivalence, then the bench. A missing include leaves its
# targets undefined, so asking for them fails.
include tools/synth.mk
-include tools/sim.mk

# The router's results repeat exactly only at a fixed thread count, so the
# count that made the recorded results is pinned here.
FLOW_THREADS ?= 10

# Floorplan, placement and routing of both levels, then the gate-level
# simulations of their netlists
-include flow/flow.mk
-include tools/gate.mk
-include scripts/ir/ir.mk

# ============================================================================
# Synthesis and equivalence
# ============================================================================
$(eval $(call content_stamp,build/synth/tau_slice/inputs.sha256, \
  rtl/slice/tau_slice.sv $(SLICE_RTL) $(SLICE_CONSTRAINTS) tools/synth.tcl tools/synth.mk tools/cells_by_unit.awk, \
  $(SYNTH_VERSIONS) $(SYNTH_LIBERTY)))
$(eval $(call content_stamp,build/synth/tau_top/inputs.sha256, \
  rtl/top/tau_top.sv $(TOP_RTL) $(TOP_CONSTRAINTS) tools/synth.tcl tools/synth.mk tools/cells_by_unit.awk, \
  $(SYNTH_VERSIONS) $(SYNTH_LIBERTY)))
$(eval $(call content_stamp,build/equiv/tau_slice/inputs.sha256, \
  $(SLICE_RTL) $(EQUIV_SLICE_JOB) tools/synth.mk, \
  $(SYNTH_VERSIONS)))
$(eval $(call content_stamp,build/equiv/tau_top/inputs.sha256, \
  $(TOP_RTL) $(EQUIV_TOP_JOB) tools/synth.mk, \
  $(SYNTH_VERSIONS)))

.PHONY: synth-slice synth-top equiv-slice equiv-top
synth-slice: build/synth/tau_slice/tau_slice.v
synth-top: build/synth/tau_top/tau_top.v
equiv-slice: build/equiv/tau_slice/proved
equiv-top: build/equiv/tau_top/proved

# ============================================================================
# Script and model tests
# ============================================================================
.PHONY: model-test script-test
model-test:
	python3 -m pytest -q tests/model

script-test:
	python3 -m pytest -q tests/flow

# Unit benches of the slice's units, the slice alone and the crossbar hub
.PHONY: unit-test hub-test
unit-test:
	bash tests/unit/run_unit.sh
	bash tests/unit/run_slice.sh

hub-test:
	bash tb/hub/run_hub.sh

# Bench includes written from the RTL port lists; script-test fails when a
# committed one no longer matches the RTL
.PHONY: bench-ports
bench-ports:
	python3 scripts/bench_ports.py

# ============================================================================
# Sign-off
# ============================================================================
# The early check judges constraints and taps on the placed DEF where the
# layout flow is present, else on the synthesized netlist.
SLICE_EARLY_INPUT = $(if $(SLICE_RESULTS),$(SLICE_RESULTS)/3_place.def,build/synth/tau_slice/tau_slice.v)
TOP_EARLY_INPUT   = $(if $(TOP_RESULTS),$(TOP_RESULTS)/3_place.def,build/synth/tau_top/tau_top.v)

.PHONY: early-slice early-top signoff-function signoff-mutants signoff-slice signoff-top signoff
early-slice: $(SLICE_EARLY_INPUT)
	signoff run signoff/tau_slice.toml -j 4 --early $(SLICE_EARLY_INPUT) --out build/signoff_early/tau_slice

early-top: $(TOP_EARLY_INPUT)
	signoff run signoff/tau_top.toml -j 4 --early $(TOP_EARLY_INPUT) --out build/signoff_early/tau_top

signoff-function:
	signoff run signoff/tau_slice.toml -j 4 --only lock,design,bench --out build/signoff_function/tau_slice
	signoff run signoff/tau_top.toml -j 4 --only lock,design,bench --out build/signoff_function/tau_top

signoff-mutants:
	signoff run signoff/tau_slice.toml -j 8 --only mutants --out build/signoff_mutants/tau_slice
	signoff run signoff/tau_top.toml -j 8 --only mutants --out build/signoff_mutants/tau_top

signoff-slice:
	signoff run signoff/tau_slice.toml -j 8

signoff-top: signoff-slice
	signoff run signoff/tau_top.toml -j 8

# The slice's deck over more of its windows: one drc run a seed in
# DRC_SEEDS, each in a folder of its own, then the map of every window drawn
# by those runs and the full run's default draw. The map fails until every
# window has been drawn.
DRC_SEEDS ?= $(shell seq 4 61)
DRC_SEED_DIR := build/drc_seeds
.PHONY: drc-seeds-slice drc-windows-slice
drc-seeds-slice:
	for seed in $(DRC_SEEDS); do \
	  test -f $(DRC_SEED_DIR)/seed$$seed/report.json || \
	  signoff run signoff/tau_slice.toml -j 2 --only drc --seed $$seed --out $(DRC_SEED_DIR)/seed$$seed || exit 1; \
	done

drc-windows-slice:
	$(PYTHON) scripts/drc_windows.py --die 171.018 149.850 --grid 18 15 --require-all \
	  --pending $(OWN_CHECK_PENDING) build/signoff/tau_slice $(wildcard $(DRC_SEED_DIR)/seed*)

# The deck's draw never picks the windows over the slice's SRAM rows, so the
# flow's KLayout deck also runs on each window that those sign-off runs left
# out, on a clip of the slice's GDS with a 1 um margin (a run on the whole
# die had not passed a third of the deck after 40 minutes), and each rule
# with markers inside those windows is held against the rules that the
# sign-off runs count as stock (scripts/drc_window_clips.py,
# scripts/drc_full_slice.py).
SLICE_DRC_DIR := build/drc_clips/tau_slice
SLICE_DRC_RUNS = build/signoff/tau_slice $(wildcard $(DRC_SEED_DIR)/seed*)
.PHONY: drc-clips-slice
drc-clips-slice: $(SLICE_RESULTS)/6_final.def
	rm -rf $(SLICE_DRC_DIR)
	$(PYTHON) scripts/drc_window_clips.py --gds $(SLICE_RESULTS)/6_final.gds --die 171.018 149.850 \
	  --grid 18 15 --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --out $(SLICE_DRC_DIR) --jobs 4 \
	  --signoff $(SLICE_DRC_RUNS)
	$(PYTHON) scripts/drc_full_slice.py --report $(SLICE_DRC_DIR)/markers.tsv --signoff $(SLICE_DRC_RUNS)

# Every exit criterion from the sources up, then one summary of their
# verdicts. Each step runs whether or not the one before passed, and records
# its exit status in STEP.result beside its log. The own checks read an empty
# pending list here, so that a miss listed in signoff/pending counts as a
# miss. The summary takes the sign-off runs' verdicts from their own output
# and a missing result as a fail.
SIGNOFF_SUMMARY := build/signoff_summary
SIGNOFF_LOCK    ?=

# $(1) step, $(2) command
signoff_step = $(2) > $(SIGNOFF_SUMMARY)/$(1).log 2>&1; \
  printf 'status %s\ncommand %s\n' $$? '$(strip $(2))' > $(SIGNOFF_SUMMARY)/$(1).result

SIGNOFF_OWN = $(MAKE) --no-print-directory OWN_CHECK_PENDING=$(SIGNOFF_SUMMARY)/no_pending \
  IR_PENDING=$(SIGNOFF_SUMMARY)/no_pending

signoff:
	rm -rf $(SIGNOFF_SUMMARY)
	mkdir -p $(SIGNOFF_SUMMARY)
	touch $(SIGNOFF_SUMMARY)/started $(SIGNOFF_SUMMARY)/no_pending
	$(call signoff_step,flow_tau_slice,$(MAKE) --no-print-directory final-slice abstract-slice)
	$(call signoff_step,flow_tau_top,$(MAKE) --no-print-directory final-top abstract-top)
	$(call signoff_step,signoff_tau_slice,signoff run signoff/tau_slice.toml -j 8)
	$(call signoff_step,signoff_tau_top,$(SIGNOFF_LOCK) signoff run signoff/tau_top.toml -j 8)
	$(call signoff_step,static_ir,$(SIGNOFF_OWN) static-ir)
	$(call signoff_step,scan_flush_slice,$(SIGNOFF_OWN) gate-scan-slice)
	$(call signoff_step,scan_flush_top,$(SIGNOFF_OWN) gate-scan-top)
	$(call signoff_step,scan_capture,$(SIGNOFF_OWN) gate-scan-capture)
	$(call signoff_step,bist_tap,$(SIGNOFF_OWN) gate-bist)
	$(call signoff_step,reset_netlist,$(SIGNOFF_OWN) gate-reset)
	$(call signoff_step,reset_rtl,$(SIGNOFF_OWN) gate-reset-rtl)
	$(call signoff_step,flat_timing,$(SIGNOFF_OWN) flat-timing)
	$(call signoff_step,routed_slice,$(SIGNOFF_OWN) check-routed-slice)
	$(call signoff_step,routed_top,$(SIGNOFF_OWN) check-routed-top)
	python3 scripts/signoff_summary.py --results $(SIGNOFF_SUMMARY) --output $(SIGNOFF_SUMMARY)/summary.txt

# ============================================================================
# Own checks of the routed levels
# ============================================================================
# Misses that signoff/pending lists pass the own checks, except in make
# signoff, which gives them an empty list.
OWN_CHECK_PENDING ?= signoff/pending

# Flat timing of the whole hierarchy, each level's routed netlist with its
# extracted parasitics, every mode at the slow and fast corners
.PHONY: flat-timing
flat-timing: $(SLICE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	python3 scripts/flat_timing/flat_timing.py --out build/flat_timing \
	  --slice-db $(SLICE_RESULTS)/6_final.odb --top-db $(TOP_RESULTS)/6_final.odb \
	  --parasitics extract --jobs 2 --pending-key flat_timing_tau_top --pending $(OWN_CHECK_PENDING)

# ============================================================================
# Hand-off views
# ============================================================================
# Each level's folder holds GDS, LEF, Liberty at SS, TT and FF, the routed
# netlist, SPEF, SDC by mode, the routed database as .odb and DEF, and a
# manifest of them. ASAP7's extraction rules hold one RC model, which the
# flow and the sign-off command extract for every corner, so each level gets
# one SPEF. The recipe stops if the rules ever hold more.
HANDOFF          := build/handoff
HANDOFF_MODES    := func shift mbist
HANDOFF_RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# view:file of each level, as the manifest lists them
handoff_views = gds:$(1).gds lef:$(1).lef liberty_ss:$(1)_slow.lib liberty_tt:$(1)_typ.lib \
  liberty_ff:$(1)_fast.lib netlist:$(1).v spef:$(1).spef \
  $(foreach mode,$(HANDOFF_MODES),sdc_$(mode):sdc/$(1)_$(mode).sdc) odb:$(1).odb def:$(1).def

# The modes' constraints are written back from the routed level, with the
# port budgets resolved against its clock tree, beside the source files.
# The flow's run target does not pass on the session's exit status, so each
# written file is checked.
# $(1) level, $(2) results, $(3) views, $(4) flow call
define handoff_level
	test "$$(grep -c '^DensityModel' $(HANDOFF_RC_RULES))" = 1
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/sdc/source
	cp $(2)/6_final.gds  $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v    $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(2)/6_final.odb  $(HANDOFF)/$(1)/$(1).odb
	cp $(2)/6_final.def  $(HANDOFF)/$(1)/$(1).def
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
	cp $(FLOW_ROOT)/constraints/$(1)/*.sdc $(HANDOFF)/$(1)/sdc/source/
	for mode in $(HANDOFF_MODES); do \
	  output=$(abspath $(HANDOFF))/$(1)/sdc/$(1)_$$mode.sdc; \
	  $(4) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff/write_sdc.tcl CORNERS=slow \
	    HANDOFF_SDC=$(FLOW_ROOT)/constraints/$(1)/$$mode.sdc HANDOFF_SDC_OUT=$$output \
	    RUN_LOG_NAME_STEM=handoff_sdc_$$mode > /dev/null || exit 1; \
	  grep -q '^create_clock' $$output || { echo "no constraints written for $(1) $$mode"; exit 1; }; \
	done
	python3 scripts/handoff_manifest.py --level $(1) $(HANDOFF)/$(1) $(call handoff_views,$(1)) \
	  --output $(HANDOFF)/$(1)/manifest.rst
endef

.PHONY: handoff handoff-slice handoff-top handoff-port-timing handoff-manifest
handoff: handoff-slice handoff-top handoff-port-timing

handoff-slice: $(SLICE_RESULTS)/6_final.def $(SLICE_VIEWS)/tau_slice.lef
	$(call handoff_level,tau_slice,$(SLICE_RESULTS),$(SLICE_VIEWS),$(call run_flow,tau_slice,$(SLICE_RUN)))

handoff-top: $(TOP_RESULTS)/6_final.def $(TOP_VIEWS)/tau_top.lef
	$(call handoff_level,tau_top,$(TOP_RESULTS),$(TOP_VIEWS),$(call run_flow,tau_top,$(TOP_RUN)) SLICE_VIEWS=$(SLICE_VIEWS))

# Both levels' manifests as one committed page
HANDOFF_LAYOUT ?=
handoff-manifest: handoff-slice handoff-top
	python3 scripts/handoff_manifest.py $(if $(HANDOFF_LAYOUT),--layout '$(HANDOFF_LAYOUT)') \
	  --level tau_slice $(HANDOFF)/tau_slice $(call handoff_views,tau_slice) \
	  --level tau_top $(HANDOFF)/tau_top $(call handoff_views,tau_top) \
	  --output doc/handoff_manifest.rst

# The slice's Liberty view against its routed layout at every port, one
# corner a session: the layout with the hand-off SPEF and with the sign-off
# command's own extraction where its slice run left one, and the view in a
# wrapper with the margins that the top puts on it. Both take the same
# clock, zero port delays, 20 ps input slew and a 10 fF load.
PORT_TIMING         := $(HANDOFF)/port_timing
PORT_TIMING_CORNERS := slow typ fast
PORT_TIMING_SIGNOFF := build/signoff/tau_slice/parasitics/SS.spef

# $(1) corner, $(2) source, $(3) output, $(4) settings
port_timing_session = rm -f $(3); \
  $(call run_flow,tau_slice,$(SLICE_RUN)) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff/port_timing.tcl \
    CORNERS=$(1) PORT_TIMING_SOURCE=$(2) PORT_TIMING_CLOCK_PORT=clk PORT_TIMING_OUT=$(abspath $(3)) \
    $(4) RUN_LOG_NAME_STEM=port_timing_$(2)_$(1) > /dev/null; \
  test -s $(3) || { echo "no port timing written: $(3)"; exit 1; }

handoff-port-timing: $(SLICE_RESULTS)/6_final.def $(SLICE_VIEWS)/tau_slice.lef
	mkdir -p $(PORT_TIMING)
	python3 scripts/handoff/port_timing.py wrapper --netlist $(SLICE_RESULTS)/6_final.v \
	  --module tau_slice --top tau_slice_view --output $(PORT_TIMING)/tau_slice_view.v
	for corner in $(PORT_TIMING_CORNERS); do \
	  $(call port_timing_session,$$corner,layout,$(PORT_TIMING)/layout_$$corner.tsv, \
	    PORT_TIMING_SPEF=$(abspath $(SLICE_RESULTS))/6_final.spef PORT_TIMING_SDC=$(SLICE_VIEWS)/abstract.sdc); \
	  $(call port_timing_session,$$corner,model,$(PORT_TIMING)/model_$$corner.tsv, \
	    PORT_TIMING_LIB=$(SLICE_VIEWS)/tau_slice_$$corner.lib PORT_TIMING_MARGINS=$(FLOW_ROOT)/constraints/tau_slice/margins.sdc \
	    PORT_TIMING_WRAPPER=$(abspath $(PORT_TIMING))/tau_slice_view.v PORT_TIMING_WRAPPER_TOP=tau_slice_view); \
	done
	python3 scripts/handoff/port_timing.py compare \
	  $(foreach corner,$(PORT_TIMING_CORNERS),--corner $(corner) $(PORT_TIMING)/layout_$(corner).tsv $(PORT_TIMING)/model_$(corner).tsv) \
	  --output $(PORT_TIMING)/summary.txt
	if [ -f $(PORT_TIMING_SIGNOFF) ]; then \
	  $(call port_timing_session,slow,layout,$(PORT_TIMING)/signoff_slow.tsv, \
	    PORT_TIMING_SPEF=$(abspath $(PORT_TIMING_SIGNOFF)) PORT_TIMING_SDC=$(SLICE_VIEWS)/abstract.sdc); \
	  python3 scripts/handoff/port_timing.py compare \
	    --corner slow $(PORT_TIMING)/signoff_slow.tsv $(PORT_TIMING)/model_slow.tsv \
	    --output $(PORT_TIMING)/summary_signoff_extraction.txt; \
	fi

# Tables of the power grid document, from the grid scripts and the bump list
.PHONY: grid-tables
grid-tables:
	python3 scripts/grid_tables.py --output doc/power_grid_tables.rst

# ============================================================================
# Continuous integration
# ============================================================================
# Steps run in this order, each one only after the one before has passed.
# Each level's early run judges its placed DEF. The top's run leaves out the
# gate-level runs (gatesim) and the decks (drc, lvs), which only its full run
# makes, because with them CI would come close to its time limit.
CI_TOP_CHECKS ?= lock,design,bench,coverage,mutants,logic,layout,timing,goals,levels

.PHONY: ci
ci:
	$(MAKE) lint
	$(MAKE) model-test script-test
	$(MAKE) unit-test hub-test
	$(MAKE) synth-slice synth-top
	$(MAKE) equiv-slice equiv-top
	$(MAKE) final-slice abstract-slice
	$(MAKE) early-slice
	$(MAKE) final-top abstract-top
	$(MAKE) early-top
	$(MAKE) place-timing check-floorplan check-routed
	$(MAKE) equiv-final-slice equiv-final-top
	$(MAKE) gate flat-timing handoff
	$(MAKE) -j 3 static-ir ci-signoff-slice bench-status-reset
	signoff run signoff/tau_top.toml -j 8 --only $(CI_TOP_CHECKS) --out build/signoff_ci/tau_top

# The slice's full run, beside the IR check in CI
.PHONY: ci-signoff-slice
ci-signoff-slice:
	signoff run signoff/tau_slice.toml -j 6

# Routed layouts against their targets: slice utilization and the SLVT share
.PHONY: check-routed check-routed-slice check-routed-top
check-routed: check-routed-slice check-routed-top

check-routed-slice: $(SLICE_RESULTS)/6_final.def
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level tau_slice --routed \
	  --def $(SLICE_RESULTS)/6_final.def --config $(FLOW_ROOT)/flow/tau_slice/config.mk \
	  --pending $(OWN_CHECK_PENDING)

check-routed-top: $(TOP_RESULTS)/6_final.def
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level tau_top --routed \
	  --def $(TOP_RESULTS)/6_final.def --config $(FLOW_ROOT)/flow/tau_top/config.mk \
	  --lef $(SLICE_VIEWS)/tau_slice.lef --pending $(OWN_CHECK_PENDING)

# Placed timing at the slow corner against 5% of the period, hold and SLVT
.PHONY: place-timing
place-timing:
	python3 scripts/check_place_timing.py --level tau_slice --summary $(SLICE_REPORTS)/3_place_summary.txt
	python3 scripts/check_place_timing.py --level tau_top --summary $(TOP_REPORTS)/3_place_summary.txt

# ============================================================================
# Help
# ============================================================================
.PHONY: help
help:
	@echo "Checks:      lint model-test script-test bench bench-slice signoff-function"
	@echo "Benches:     bench-ports (includes from the RTL port lists)"
	@echo "Synthesis:   synth-slice synth-top equiv-slice equiv-top"
	@echo "Layout:      the targets of flow/flow.mk, check-floorplan"
	@echo "Sign-off:    early-slice early-top signoff-slice signoff-top signoff (every exit criterion)"
	@echo "Hand-off:    handoff handoff-manifest grid-tables"
	@echo "CI:          ci"
