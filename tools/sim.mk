# ----------------------------------------------------------------------------
# sim.mk  Testbench runs in Verilator and in Poppy
# ----------------------------------------------------------------------------
# Included by the top Makefile, run from the project's root:
#   make bench                   every run in Verilator
#   make bench-four-state             every run in Poppy, four-state
#   make bench-run TEST=resets   one run in Verilator (SEED=N for another seed)
#   make bench-status-reset      status_reset in Verilator at 8 and at 5 slices
#   make bench-slice             every run of the slice bench in Verilator
#   make bench-slice-four-state  every run of the slice bench in Poppy

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
BENCH_DIR    ?= build/bench
BENCH_DESIGN ?= designs/tau_top.json
BENCH_JOBS   ?= 2
SEED         ?= 1
PERIOD_NS    ?= 0.714
TEST         ?= workload
FLOW_HOME    ?= /opt/orfs/flow
KIT_CELLS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# ----------------------------------------------------------------------------
# Sources, taken from the design description
# ----------------------------------------------------------------------------
bench_json   = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")
RTL_FILES   := $(call bench_json,d['files'])
BENCH_FILES := $(call bench_json,d['bench']['files'])
BENCH_INC   := $(call bench_json,d['bench']['inc'])
BENCH_TESTS := $(call bench_json,[p.split()[0].split('=')[1] for p in d['bench']['plusargs']])
SIM_MODELS  := sim/fakeram_256x64.sv sim/cells/ICGx1_ASAP7_75t_R.sv
KIT_MODELS  := $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_SOURCES := $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh) $(BENCH_DESIGN)

# Plusargs of one run, as the design description lists them
bench_plusargs = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join([p for p in d['bench']['plusargs'] if p.split()[0] == '+test=$(1)'] or ['+test=$(1)']))")

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
VERILATOR_BIN := $(BENCH_DIR)/verilator/Vtau_top_tb

# $(1) build folder, $(2) further options
verilate_bench = mkdir -p $(1); \
  verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY $(2) \
    $(addprefix -I,$(BENCH_INC)) --top-module tau_top_tb -Mdir $(1) \
    $(RTL_FILES) $(SIM_MODELS) $(addprefix -v ,$(KIT_MODELS)) $(BENCH_FILES) \
    > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)

$(VERILATOR_BIN): $(BENCH_SOURCES)
	$(call verilate_bench,$(BENCH_DIR)/verilator)

# A run passes when its last line is BENCH PASS; any other ending is a miss
define bench_verdict
	if [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2); then \
	  echo "pass  $(1)"; \
	else \
	  echo "MISS  $(1), see $(2)"; grep "BENCH ERROR" $(2) | head -5; exit 1; \
	fi
endef

.PHONY: bench bench-run bench-four-state

bench-run: $(VERILATOR_BIN)
	mkdir -p $(BENCH_DIR)/logs
	$(VERILATOR_BIN) $(call bench_plusargs,$(TEST)) +seed=$(SEED) +period_ns=$(PERIOD_NS) \
	  2>&1 | grep -v "^- " > $(BENCH_DIR)/logs/$(TEST).log || true
	@$(call bench_verdict,$(TEST),$(BENCH_DIR)/logs/$(TEST).log)

bench: $(VERILATOR_BIN)
	mkdir -p $(BENCH_DIR)/logs
	@failed=0; start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory -s bench-run TEST=$$test SEED=$(SEED) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_TESTS)) runs missed, $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# MBIST_STATUS across a core reset, at two slice counts
# ----------------------------------------------------------------------------
# Each slice count has its own build. BENCH_SLICES sets the bench's slice
# count and the design's parameter, which the default build leaves alone.
STATUS_RESET_SLICES := 8 5

$(BENCH_DIR)/slices_%/Vtau_top_tb: $(BENCH_SOURCES)
	$(call verilate_bench,$(@D),-DBENCH_SLICES=$*)

.PHONY: bench-status-reset

bench-status-reset: $(foreach count,$(STATUS_RESET_SLICES),$(BENCH_DIR)/slices_$(count)/Vtau_top_tb)
	@failed=0; \
	for count in $(STATUS_RESET_SLICES); do \
	  log=$(BENCH_DIR)/slices_$$count/status_reset.log; \
	  $(BENCH_DIR)/slices_$$count/Vtau_top_tb +test=status_reset +seed=$(SEED) +period_ns=$(PERIOD_NS) \
	    2>&1 | grep -v "^- " > $$log; \
	  ($(call bench_verdict,status_reset at $$count slices,$$log)) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(STATUS_RESET_SLICES)) slice counts missed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Poppy, four-state
# ----------------------------------------------------------------------------
# Poppy stops at the first errors unless told otherwise; the bench counts its
# own, so the limit is lifted to see every run to its end.
POPPY_LIST := $(BENCH_DIR)/poppy/files.f

# One run and its verdict, in a loop that counts misses in failed and names
# the run in the shell variables test, log and plusargs
# $(1) top module, $(2) file list, $(3) cache folder
poppy_run = poppy sim -f $(2) --timescale 1ns/1ps --top $(1) --seed $(SEED) \
    --threads $(BENCH_JOBS) --build-threads $(BENCH_JOBS) --cache $(3) \
    --stop-after-errors 100000 $$plusargs +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^poppy:' $$log | tail -n 1)" = "BENCH PASS" ]; then \
    echo "pass  $$test"; \
  else \
    echo "MISS  $$test (exit $$status), see $$log"; \
    grep "BENCH ERROR\|ERROR:" $$log | sort | uniq -c | sort -rn | head -5; \
    failed=$$((failed + 1)); \
  fi

$(POPPY_LIST): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(addprefix -v ,$(KIT_MODELS)) \
	  $(addprefix -I ,$(BENCH_INC)) $(BENCH_FILES) > $@

bench-four-state: $(POPPY_LIST)
	mkdir -p $(BENCH_DIR)/poppy
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/poppy/$$test.log; \
	  plusargs="$$(python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print([p for p in d['bench']['plusargs'] if p.split()[0] == '+test=$$test'][0])")"; \
	  $(call poppy_run,tau_top_tb,$(POPPY_LIST),$(BENCH_DIR)/poppy/cache); \
	done; \
	echo "$$failed of $(words $(BENCH_TESTS)) runs missed in Poppy"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Slice testbench, in both simulators
# ----------------------------------------------------------------------------
# The runs are those that the slice's sign-off configuration lists for its
# own bench.
SLICE_BENCH_DIR    ?= $(BENCH_DIR)/slice
SLICE_BENCH_CONFIG := signoff/tau_slice.toml
SLICE_BENCH_FILES  := tb/slice/tau_slice_ref_pkg.sv tb/slice/tau_slice_tb.sv
SLICE_RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tau_slice.json'))['files']))")

slice_bench_plusargs = python3 -c "import tomllib; bench = tomllib.load(open('$(SLICE_BENCH_CONFIG)', 'rb'))['extra_bench'][0]; \
  print('\n'.join(bench['plusargs']))"
SLICE_VERILATOR_BIN := $(SLICE_BENCH_DIR)/verilator/Vtau_slice_tb

$(SLICE_VERILATOR_BIN): $(SLICE_RTL_FILES) $(SIM_MODELS) $(SLICE_BENCH_FILES) $(wildcard tb/slice/*.svh)
	mkdir -p $(SLICE_BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY \
	  -Itb/slice --top-module tau_slice_tb -Mdir $(SLICE_BENCH_DIR)/verilator \
	  $(SLICE_RTL_FILES) $(SIM_MODELS) $(SLICE_BENCH_FILES) \
	  > $(SLICE_BENCH_DIR)/verilator/build.log 2>&1 || (tail -40 $(SLICE_BENCH_DIR)/verilator/build.log; exit 1)

.PHONY: bench-slice bench-slice-four-state

bench-slice: $(SLICE_VERILATOR_BIN)
	mkdir -p $(SLICE_BENCH_DIR)/logs
	@failed=0; count=0; \
	while read -r plusargs; do \
	  test=$${plusargs%% *}; test=$${test#+test=}; log=$(SLICE_BENCH_DIR)/logs/$$test.log; count=$$((count + 1)); \
	  $(SLICE_VERILATOR_BIN) $$plusargs +seed=$(SEED) +period_ns=$(PERIOD_NS) 2>&1 | grep -v "^- " > $$log; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$test"; \
	  else \
	    echo "MISS  $$test, see $$log"; grep "BENCH ERROR" $$log | head -5; failed=$$((failed + 1)); \
	  fi; \
	done < <($(slice_bench_plusargs)); \
	echo "$$failed of $$count slice runs missed"; \
	test $$failed -eq 0 -a $$count -gt 0

SLICE_POPPY_LIST := $(SLICE_BENCH_DIR)/poppy/files.f

$(SLICE_POPPY_LIST): $(SLICE_RTL_FILES) $(SIM_MODELS) $(SLICE_BENCH_FILES) $(wildcard tb/slice/*.svh)
	mkdir -p $(SLICE_BENCH_DIR)/poppy
	printf '%s\n' $(SLICE_RTL_FILES) $(SIM_MODELS) -I tb/slice $(SLICE_BENCH_FILES) > $@

bench-slice-four-state: $(SLICE_POPPY_LIST)
	@failed=0; count=0; \
	while read -r plusargs; do \
	  test=$${plusargs%% *}; test=$${test#+test=}; log=$(SLICE_BENCH_DIR)/poppy/$$test.log; count=$$((count + 1)); \
	  $(call poppy_run,tau_slice_tb,$(SLICE_POPPY_LIST),$(SLICE_BENCH_DIR)/poppy/cache); \
	done < <($(slice_bench_plusargs)); \
	echo "$$failed of $$count slice runs missed in Poppy"; \
	test $$failed -eq 0 -a $$count -gt 0
