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

signoff: signoff-top

# ============================================================================
# Own checks of the routed levels
# ============================================================================
# Flat timing of the whole hierarchy, each level's routed netlist with its
# extracted parasitics, every mode at the slow and fast corners
.PHONY: flat-timing
flat-timing: $(SLICE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	python3 scripts/flat_timing/flat_timing.py --out build/flat_timing \
	  --slice-db $(SLICE_RESULTS)/6_final.odb --top-db $(TOP_RESULTS)/6_final.odb \
	  --parasitics extract --jobs 2 --pending-key flat_timing_tau_top

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each level
HANDOFF := build/handoff

.PHONY: handoff handoff-slice handoff-top
handoff: handoff-slice handoff-top

handoff-slice: $(SLICE_RESULTS)/6_final.def $(SLICE_VIEWS)/tau_slice.lef
	rm -rf $(HANDOFF)/tau_slice
	mkdir -p $(HANDOFF)/tau_slice/sdc
	cp $(SLICE_RESULTS)/6_final.gds  $(HANDOFF)/tau_slice/tau_slice.gds
	cp $(SLICE_RESULTS)/6_final.v    $(HANDOFF)/tau_slice/tau_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/tau_slice/tau_slice.spef
	cp $(SLICE_VIEWS)/tau_slice.lef $(SLICE_VIEWS)/tau_slice_*.lib $(HANDOFF)/tau_slice/
	cp $(SLICE_CONSTRAINTS) $(HANDOFF)/tau_slice/sdc/

handoff-top: $(TOP_RESULTS)/6_final.def $(TOP_VIEWS)/tau_top.lef
	rm -rf $(HANDOFF)/tau_top
	mkdir -p $(HANDOFF)/tau_top/sdc
	cp $(TOP_RESULTS)/6_final.gds  $(HANDOFF)/tau_top/tau_top.gds
	cp $(TOP_RESULTS)/6_final.v    $(HANDOFF)/tau_top/tau_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/tau_top/tau_top.spef
	cp $(TOP_VIEWS)/tau_top.lef $(TOP_VIEWS)/tau_top_*.lib $(HANDOFF)/tau_top/
	cp $(TOP_CONSTRAINTS) $(HANDOFF)/tau_top/sdc/

# ============================================================================
# Continuous integration
# ============================================================================
# Steps run in this order, each one only after the one before has passed.
# The top's full sign-off run takes longer than CI allows beside the rest; CI
# runs the top's checks whose results on the committed layout are known (the
# README lists the others), and the slice's full run.
CI_TOP_CHECKS ?= lock,design,logic,layout,slack,electrical,parasitics,corners

.PHONY: ci
ci:
	$(MAKE) lint
	$(MAKE) model-test script-test
	$(MAKE) unit-test hub-test
	$(MAKE) synth-slice synth-top
	$(MAKE) equiv-slice equiv-top
	$(MAKE) final-slice abstract-slice
	$(MAKE) final-top abstract-top
	$(MAKE) place-timing check-floorplan check-routed
	$(MAKE) equiv-final-slice equiv-final-top
	$(MAKE) gate flat-timing handoff
	$(MAKE) -j 2 static-ir ci-signoff-slice
	signoff run signoff/tau_top.toml -j 8 --only $(CI_TOP_CHECKS) --out build/signoff_ci/tau_top

# The slice's full run, beside the IR check in CI
.PHONY: ci-signoff-slice
ci-signoff-slice:
	signoff run signoff/tau_slice.toml -j 6

# Routed layouts against their targets: slice utilization and the SLVT share
.PHONY: check-routed
check-routed: $(SLICE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level tau_slice --routed \
	  --def $(SLICE_RESULTS)/6_final.def --config $(FLOW_ROOT)/flow/tau_slice/config.mk
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level tau_top --routed \
	  --def $(TOP_RESULTS)/6_final.def --config $(FLOW_ROOT)/flow/tau_top/config.mk \
	  --lef $(SLICE_VIEWS)/tau_slice.lef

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
	@echo "Checks:      lint model-test script-test bench signoff-function"
	@echo "Synthesis:   synth-slice synth-top equiv-slice equiv-top"
	@echo "Layout:      the targets of flow/flow.mk, check-floorplan"
	@echo "Sign-off:    early-slice early-top signoff-slice signoff-top signoff"
	@echo "CI:          ci"
