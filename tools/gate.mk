# ----------------------------------------------------------------------------
# gate.mk  Gate-level simulations of the laid-out netlists
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================
GATE_DIR       ?= build/gate
GATE_THREADS   ?= 2
GATE_STAGE     ?= final
GATE_PLUSARGS  ?=
FLOW_HOME      ?= /opt/orfs/flow
GATE_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_CELLS     ?= $(GATE_DIR)/cells/asap7_cells.v

ifndef OPENROAD_EXE
include $(dir $(lastword $(MAKEFILE_LIST)))pnr.mk
endif

# Chains at the top: two a slice and the top's own, as the package sets them
GATE_TOP_CHAINS ?= $(shell awk '/localparam int TOP_CHAINS/ { gsub(/[^0-9]/, "", $$NF); print 16 + $$NF }' rtl/common/tau_pkg.sv)

# ============================================================================
# Netlists
# ============================================================================
# The placed netlists are written from the layout databases. GATE_STAGE=final
# takes the routed netlists that the flow writes beside its final database,
# and GATE_SLICE_NETLIST or GATE_TOP_NETLIST name any other.
GATE_SLICE_RESULTS ?= $(or $(SLICE_RESULTS),build/flow/tau_slice/results/asap7/tau_slice/base)
GATE_TOP_RESULTS   ?= $(or $(TOP_RESULTS),build/flow/tau_top/results/asap7/tau_top/base)
GATE_SLICE_DB      ?= $(GATE_SLICE_RESULTS)/3_place.odb
GATE_TOP_DB        ?= $(GATE_TOP_RESULTS)/3_place.odb

ifeq ($(GATE_STAGE),final)
GATE_SLICE_NETLIST ?= $(GATE_SLICE_RESULTS)/6_final.v
GATE_TOP_NETLIST   ?= $(GATE_TOP_RESULTS)/6_final.v
else
GATE_SLICE_NETLIST ?= $(GATE_DIR)/netlist/tau_slice_place.v
GATE_TOP_NETLIST   ?= $(GATE_DIR)/netlist/tau_top_place.v
endif

# $(1) database, $(2) netlist
define gate_write_netlist
	mkdir -p $(dir $(2))
	GATE_DATABASE=$(1) GATE_NETLIST=$(2) $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(GATE_THREADS) \
	  tests/gate/write_netlist.tcl > $(2).log 2>&1 || (cat $(2).log; exit 1)
endef

$(GATE_DIR)/netlist/tau_slice_place.v: $(GATE_SLICE_DB) tests/gate/write_netlist.tcl
	$(call gate_write_netlist,$(GATE_SLICE_DB),$@)

$(GATE_DIR)/netlist/tau_top_place.v: $(GATE_TOP_DB) tests/gate/write_netlist.tcl
	$(call gate_write_netlist,$(GATE_TOP_DB),$@)

# Cell models of every threshold flavour, a run-time copy
$(GATE_CELLS): tests/gate/cell_library.py
	python3 tests/gate/cell_library.py --models $(GATE_KIT_CELLS) --output $@

# ============================================================================
# Simulator
# ============================================================================
# The benches count their own errors, so the simulator's stop after the
# first one is lifted.
GATE_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
  --stop-after-errors 1000

GATE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tau_top.json'))['files']))")

GATE_NETLIST_FILES = rtl/common/tau_pkg.sv $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) sim/fakeram_256x64.sv \
  -v $(GATE_CELLS)

# A run passes on exit 0 with a GATE PASS line; anything else is a miss.
# $(1) run name, $(2) simulator arguments
define gate_run
	@mkdir -p $(GATE_DIR)/$(1)
	@echo "run   $(1)"
	@$(GATE_SIM) --cache $(GATE_DIR)/$(1)/cache $(2) $(GATE_PLUSARGS) > $(GATE_DIR)/$(1)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^GATE PASS" $(GATE_DIR)/$(1)/run.log; then \
	  echo "pass  $(1)"; \
	else \
	  echo "MISS  $(1) (exit $$status), see $(GATE_DIR)/$(1)/run.log"; \
	  grep "ERROR\|FAIL\|error:" $(GATE_DIR)/$(1)/run.log | head -12; \
	  exit 1; \
	fi
endef

# ============================================================================
# Scan shift and capture
# ============================================================================
# The chains are traced in the netlist under test. A bad-input run may trace
# them in a good netlist instead (GATE_SLICE_TRACE, GATE_TOP_TRACE), so that
# the simulation rather than the trace has to catch the fault.
GATE_SLICE_TRACE       ?= $(GATE_SLICE_NETLIST)
GATE_TOP_TRACE         ?= $(GATE_TOP_NETLIST)
GATE_CAPTURE_SEED      ?= 1
GATE_SLICE_PATTERNS    ?= 16
GATE_TOP_PATTERNS      ?= 8

GATE_SLICE_SCAN_FILES = tests/gate/tau_slice_scan_tb.sv tests/gate/tau_scan_run.sv $(GATE_SLICE_NETLIST) sim/fakeram_256x64.sv -v $(GATE_CELLS)
GATE_TOP_SCAN_FILES   = tests/gate/tau_top_scan_tb.sv tests/gate/tau_scan_run.sv $(GATE_NETLIST_FILES)

# $(1) run folder, $(2) netlist to trace, further options
gate_trace_slice = python3 tests/gate/scan_chains.py --netlist $(2) --module tau_slice --chains 2 \
  --plusargs $(GATE_DIR)/$(1)/chains.f
gate_trace_top = python3 tests/gate/scan_chains.py --netlist $(2) --module tau_top \
  --slice-netlist $(GATE_SLICE_TRACE) --chains $(GATE_TOP_CHAINS) --plusargs $(GATE_DIR)/$(1)/chains.f

.PHONY: gate-scan gate-scan-slice gate-scan-top
.PHONY: gate-scan-capture gate-scan-capture-slice gate-scan-capture-top

gate-scan-slice: $(GATE_SLICE_NETLIST) $(GATE_SLICE_TRACE) $(GATE_CELLS)
	@mkdir -p $(GATE_DIR)/scan_slice
	@echo "netlist $(GATE_SLICE_NETLIST), chains traced in $(GATE_SLICE_TRACE)"
	$(call gate_trace_slice,scan_slice,$(GATE_SLICE_TRACE))
	$(call gate_run,scan_slice,--top tau_slice_scan_tb -f $(GATE_DIR)/scan_slice/chains.f \
	  tests/gate/tau_scan_checker.sv $(GATE_SLICE_SCAN_FILES))

gate-scan-top: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(GATE_TOP_TRACE) $(GATE_SLICE_TRACE) $(GATE_CELLS)
	@mkdir -p $(GATE_DIR)/scan_top
	@echo "netlists $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST), chains traced in $(GATE_TOP_TRACE)"
	$(call gate_trace_top,scan_top,$(GATE_TOP_TRACE))
	$(call gate_run,scan_top,--top tau_top_scan_tb -GCHAINS=$(GATE_TOP_CHAINS) -f $(GATE_DIR)/scan_top/chains.f \
	  tests/gate/tau_scan_checker.sv $(GATE_TOP_SCAN_FILES))

gate-scan: gate-scan-slice gate-scan-top

# The trace writes each flop's pins in chain order into an include of the
# capture bench, so the bench is compiled for the netlist that it checks.
gate-scan-capture-slice: $(GATE_SLICE_NETLIST) $(GATE_SLICE_TRACE) $(GATE_CELLS)
	@mkdir -p $(GATE_DIR)/capture_slice
	@echo "netlist $(GATE_SLICE_NETLIST), chains traced in $(GATE_SLICE_TRACE)"
	$(call gate_trace_slice,capture_slice,$(GATE_SLICE_TRACE)) \
	  --flops $(GATE_DIR)/capture_slice/scan_flops.svh --scope tau_slice_scan_tb.dut
	$(call gate_run,capture_slice,--top tau_slice_scan_tb +define+SCAN_CAPTURE +incdir+$(GATE_DIR)/capture_slice \
	  -f $(GATE_DIR)/capture_slice/chains.f +patterns=$(GATE_SLICE_PATTERNS) +seed=$(GATE_CAPTURE_SEED) \
	  tests/gate/tau_scan_capture.sv $(GATE_SLICE_SCAN_FILES))

gate-scan-capture-top: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(GATE_TOP_TRACE) $(GATE_SLICE_TRACE) $(GATE_CELLS)
	@mkdir -p $(GATE_DIR)/capture_top
	@echo "netlists $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST), chains traced in $(GATE_TOP_TRACE)"
	$(call gate_trace_top,capture_top,$(GATE_TOP_TRACE)) \
	  --flops $(GATE_DIR)/capture_top/scan_flops.svh --scope tau_top_scan_tb.dut
	$(call gate_run,capture_top,--top tau_top_scan_tb -GCHAINS=$(GATE_TOP_CHAINS) +define+SCAN_CAPTURE \
	  +incdir+$(GATE_DIR)/capture_top -f $(GATE_DIR)/capture_top/chains.f +patterns=$(GATE_TOP_PATTERNS) \
	  +seed=$(GATE_CAPTURE_SEED) tests/gate/tau_scan_capture.sv $(GATE_TOP_SCAN_FILES))

gate-scan-capture: gate-scan-capture-slice gate-scan-capture-top

# ============================================================================
# Reset and memory BIST at the top
# ============================================================================
.PHONY: gate-reset gate-reset-rtl gate-bist

gate-reset: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(GATE_CELLS)
	@echo "netlists $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST)"
	$(call gate_run,reset,--top tau_top_gate_tb -GCHAINS=$(GATE_TOP_CHAINS) +define+GATE_NETLIST +test=reset \
	  tests/gate/tau_top_gate_tb.sv $(GATE_NETLIST_FILES))

gate-reset-rtl: $(GATE_CELLS)
	$(call gate_run,reset_rtl,--top tau_top_gate_tb +test=reset \
	  tests/gate/tau_top_gate_tb.sv $(GATE_RTL) sim/fakeram_256x64.sv -v $(GATE_CELLS))

gate-bist: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(GATE_CELLS)
	@echo "netlists $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST)"
	$(call gate_run,bist,--top tau_top_gate_tb -GCHAINS=$(GATE_TOP_CHAINS) +define+GATE_NETLIST +test=bist \
	  tests/gate/tau_top_gate_tb.sv $(GATE_NETLIST_FILES))
	$(call gate_run,bist_fault,--top tau_top_gate_tb -GCHAINS=$(GATE_TOP_CHAINS) +define+GATE_NETLIST \
	  +test=bist_fault tests/gate/tau_top_gate_tb.sv $(GATE_NETLIST_FILES))

# ============================================================================
# Every check
# ============================================================================
# make -k gate goes on past a miss, so that every check reports.
.PHONY: gate
gate: gate-scan-slice gate-scan-top gate-scan-capture gate-reset gate-reset-rtl gate-bist
