# ----------------------------------------------------------------------------
# synth.mk  Synthesis and equivalence commands of both levels
# ----------------------------------------------------------------------------

# ============================================================================
# Tools and libraries
# ============================================================================
GATESYN       ?= gatesyn
EQCHECK       ?= eqcheck
EQUIV_SLICE_JOB := tools/eqcheck/tau_slice.yaml
EQUIV_TOP_JOB   := tools/eqcheck/tau_top.yaml
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_VTS      := RVT LVT SLVT

# The first file sets the units (ps, fF); the macro comes last
SYNTH_LIBERTY := $(foreach vt,$(SLOW_VTS), \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(ASAP7_LIB_DIR)/fakeram_256x64.lib
export SYNTH_LIBERTY

SYNTH_VERSIONS := $(shell $(GATESYN) --version 2>&1) $(shell $(EQCHECK) --version 2>&1)

# ============================================================================
# Lint
# ============================================================================
# Lint reads the kit cells that the RTL instantiates: logic cells as models
# made from their Liberty, the clock gate and the macro as port-only boxes.
LINT_LIBERTY := $(foreach group,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120, \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)

build/lint/cells.v:
	mkdir -p $(@D)
	$(GATESYN) models $(foreach library,$(LINT_LIBERTY),--lib $(library)) -o $@ > build/lint/models.log 2>&1 \
	  || { tail -n 20 build/lint/models.log; exit 1; }

.PHONY: lint
lint: build/lint/cells.v
	$(GATESYN) lint --rules chip --portable --empty-blackboxes --top tau_slice \
	  --ours build/lint/cells.v --ours tools/lint_boxes.sv $(SLICE_RTL)
	$(GATESYN) lint --rules chip --portable --empty-blackboxes --top tau_top \
	  --ours build/lint/cells.v --ours tools/lint_boxes.sv $(TOP_RTL)

# ============================================================================
# Synthesis
# ============================================================================

# synthesize_level: level, constraints, black boxes, sources
define synthesize_level
build/synth/$(1)/$(1).v: build/synth/$(1)/inputs.sha256
	rm -rf build/synth/$(1)/stages
	$(GATESYN) tools/synth.tcl $(1) build/synth/$(1) $(2) "$(3)" $(4) \
	  > build/synth/$(1)/synth.log 2>&1 \
	  || { tail -n 40 build/synth/$(1)/synth.log; exit 1; }
	grep -h "FLOW-040" build/synth/$(1)/synth.log
	! grep -h "SDC-00[0-9]" build/synth/$(1)/synth.log
	awk -f tools/cells_by_unit.awk $$@ > build/synth/$(1)/cells_by_unit.txt
endef

$(eval $(call synthesize_level,tau_slice,$(SLICE_FUNC_SDC),,$(SLICE_RTL)))
$(eval $(call synthesize_level,tau_top,$(TOP_FUNC_SDC),tau_slice,$(TOP_RTL)))

# ============================================================================
# Equivalence
# ============================================================================
# The checker refuses inputs reached through a symbolic link and inputs in its
# working folder, so each job runs in the real build folder with its inputs
# copied one level below.

# The job's library list, as a flow sequence of quoted paths
comma      := ,
empty      :=
space      := $(empty) $(empty)
EQ_LIBERTY := [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SYNTH_LIBERTY))))]

# prove_level: level, black boxes, sources, job template
define prove_level
build/equiv/$(1)/proved: build/synth/$(1)/$(1).v build/equiv/$(1)/inputs.sha256
	rm -rf build/equiv/$(1)/run $$@
	mkdir -p build/equiv/$(1)/run/in
	$(GATESYN) ref --top $(1) $(foreach box,$(2),--blackbox $(box)) \
	  $(foreach library,$(SYNTH_LIBERTY),--lib $(library)) \
	  --findings build/equiv/$(1)/run/in/ref.findings \
	  -o build/equiv/$(1)/run/in/ref.v $(3) \
	  > build/equiv/$(1)/ref.log 2>&1 \
	  || { tail -n 40 build/equiv/$(1)/ref.log; exit 1; }
	cp build/synth/$(1)/$(1).v build/equiv/$(1)/run/in/netlist.v
	cp -r build/synth/$(1)/stages build/equiv/$(1)/run/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(4) > build/equiv/$(1)/run/job.yaml
	( cd "$$$$(cd build/equiv/$(1)/run && pwd -P)" && $(EQCHECK) --config job.yaml ) \
	  > build/equiv/$(1)/eqcheck.log 2>&1; \
	  status=$$$$?; \
	  tail -n 8 build/equiv/$(1)/eqcheck.log; \
	  if [ $$$$status -ne 0 ]; then echo "eqcheck $(1): exit $$$$status, not proved"; exit 1; fi
	touch $$@
endef

$(eval $(call prove_level,tau_slice,,$(SLICE_RTL),tools/eqcheck/tau_slice.yaml))
$(eval $(call prove_level,tau_top,tau_slice,$(TOP_RTL),tools/eqcheck/tau_top.yaml))

# ============================================================================
# Equivalence of the routed netlists
# ============================================================================
# The routed netlists are proved in functional mode. Their scan outputs carry
# the chains, which the RTL ties low, so the port is taken off the reference
# and turned into a plain wire in a copy of the netlist.
EQUIV_FINAL_SLICE_JOB     := tools/eqcheck/tau_slice_final.yaml
EQUIV_FINAL_TOP_JOB       := tools/eqcheck/tau_top_final.yaml
EQUIV_FINAL_SLICE_NETLIST ?= build/flow/tau_slice/results/asap7/tau_slice/base/6_final.v
EQUIV_FINAL_TOP_NETLIST   ?= build/flow/tau_top/results/asap7/tau_top/base/6_final.v

# prove_final: level, black boxes, sources, routed netlist, job template
define prove_final
build/equiv_final/$(1)/proved: build/equiv_final/$(1)/inputs.sha256
	rm -rf build/equiv_final/$(1)/run $$@
	mkdir -p build/equiv_final/$(1)/run/in
	$(GATESYN) ref --top $(1) $(foreach box,$(2),--blackbox $(box)) --remove-port test_so \
	  $(foreach library,$(SYNTH_LIBERTY),--lib $(library)) \
	  --findings build/equiv_final/$(1)/run/in/ref.findings \
	  -o build/equiv_final/$(1)/run/in/ref.v $(3) \
	  > build/equiv_final/$(1)/ref.log 2>&1 \
	  || { tail -n 40 build/equiv_final/$(1)/ref.log; exit 1; }
	perl -0777 -pe 's/,\s*test_so\s*\)\s*;/);/ or s/\btest_so\s*,\s*//' $(4) \
	  | sed -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}test_so;$$$$/\1wire \2test_so;/' \
	  > build/equiv_final/$(1)/run/in/netlist.v
	grep -q '^ *wire .*test_so;$$$$' build/equiv_final/$(1)/run/in/netlist.v \
	  || { echo "equivalence $(1): no test_so output in $(4)"; exit 1; }
	cp -r build/synth/$(1)/stages build/equiv_final/$(1)/run/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(5) > build/equiv_final/$(1)/run/job.yaml
	( cd "$$$$(cd build/equiv_final/$(1)/run && pwd -P)" && $(EQCHECK) --config job.yaml ) \
	  > build/equiv_final/$(1)/eqcheck.log 2>&1; \
	  status=$$$$?; \
	  tail -n 8 build/equiv_final/$(1)/eqcheck.log; \
	  if [ $$$$status -ne 0 ]; then echo "eqcheck $(1) routed: exit $$$$status, not proved"; exit 1; fi
	touch $$@
endef

$(eval $(call content_stamp,build/equiv_final/tau_slice/inputs.sha256, \
  $(SLICE_RTL) $(EQUIV_FINAL_SLICE_NETLIST) $(EQUIV_FINAL_SLICE_JOB) tools/synth.mk, \
  $(SYNTH_VERSIONS)))
$(eval $(call content_stamp,build/equiv_final/tau_top/inputs.sha256, \
  $(TOP_RTL) $(EQUIV_FINAL_TOP_NETLIST) $(EQUIV_FINAL_TOP_JOB) tools/synth.mk, \
  $(SYNTH_VERSIONS)))

$(eval $(call prove_final,tau_slice,,$(SLICE_RTL),$(EQUIV_FINAL_SLICE_NETLIST),$(EQUIV_FINAL_SLICE_JOB)))
$(eval $(call prove_final,tau_top,tau_slice,$(TOP_RTL),$(EQUIV_FINAL_TOP_NETLIST),$(EQUIV_FINAL_TOP_JOB)))

.PHONY: equiv-final-slice equiv-final-top
equiv-final-slice: build/equiv_final/tau_slice/proved
equiv-final-top: build/equiv_final/tau_top/proved
