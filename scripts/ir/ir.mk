# ----------------------------------------------------------------------------
# ir.mk  Bump list and static IR drop at 1.25 times peak
# ----------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk, which names the results folders.
IR_BUILD   ?= build/ir
IR_THREADS ?= 2

# The routed layouts where they exist, else the placed ones
IR_TOP_DEF   ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.def) $(TOP_RESULTS)/3_place.def)
IR_SLICE_DEF ?= $(firstword $(wildcard $(SLICE_RESULTS)/6_final.def) $(SLICE_RESULTS)/3_place.def)
IR_SLICE_LEF ?= $(SLICE_VIEWS)/tau_slice.lef
IR_BUMPS     ?= signoff/tau_top.bumps.toml
IR_PENDING   ?= signoff/pending
IR_SPLIT     ?= runs/ir_split.rst

# ============================================================================
# Bump list
# ============================================================================
# The list follows the M9 straps of the top's grid, so it is written again
# whenever the grid changes, and the result is committed.
.PHONY: bumps
bumps:
	python3 scripts/ir/bumps.py --def $(IR_TOP_DEF) --output $(IR_BUMPS) \
	  --name "the top's layout ($(notdir $(IR_TOP_DEF)))"

# ============================================================================
# Static IR drop
# ============================================================================
.PHONY: static-ir
static-ir:
	python3 scripts/ir/static_ir.py --top-def $(IR_TOP_DEF) --slice-def $(IR_SLICE_DEF) \
	  --slice-lef $(IR_SLICE_LEF) --bumps $(IR_BUMPS) --out $(IR_BUILD) \
	  --threads $(IR_THREADS) --reuse --pending $(IR_PENDING)

# The same check, with the drop at the bist peak split by layer along each
# tile's worst path. The table is committed.
.PHONY: ir-split
ir-split:
	python3 scripts/ir/static_ir.py --top-def $(IR_TOP_DEF) --slice-def $(IR_SLICE_DEF) \
	  --slice-lef $(IR_SLICE_LEF) --bumps $(IR_BUMPS) --out $(IR_BUILD) \
	  --threads $(IR_THREADS) --reuse --split $(IR_SPLIT)

# Pictures of the maps at the BIST peak, the workload with the larger drop,
# written over doc/images; each rail is red at its limit.
.PHONY: ir-map
ir-map:
	for rail in VDD VSS; do \
	  python3 scripts/ir/ir_map.py --csv $(IR_BUILD)/top/bist.$$rail.csv --rail $$rail --limit 2.5 \
	    --output doc/images/tau_top_ir_$$rail.png || exit 1; \
	  python3 scripts/ir/ir_map.py --csv $(IR_BUILD)/slice/bist_buffer0.$$rail.csv --rail $$rail --limit 0.5 \
	    --bin 0.5 --output doc/images/tau_slice_ir_$$rail.png || exit 1; \
	done
