# vratsa-ecc build and checks

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# Tool commands and layout stages
include tools/tools.mk
include tools/quadrant.mk
include tools/xprop.mk
include tools/scan_sim.mk
include tools/flat.mk
include tools/reports.mk
-include model/model.mk

# Function checks by level
SIGNOFF_CORES ?= 12

bench-tile:
	signoff run signoff/ecc_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/ecc_tile.bench

bench-quadrant:
	signoff run signoff/ecc_quadrant.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/ecc_quadrant.bench

# Continuous integration
# Three chains side by side: the quadrant's bench, the tile's bench and the reset check, and the
# steps that build the tile's placement and the quadrant's netlist one after another.
ci:
	tests/run_steps.sh \
	    "bench-quadrant=$(MAKE) bench-quadrant" \
	    "|" \
	    "bench-tile=$(MAKE) bench-tile" \
	    "reset-x=$(MAKE) xprop-tile-rtl xprop-quadrant-rtl xprop-bad" \
	    "|" \
	    "tile-place=$(MAKE) tile-place tile-place-def tile-place-report" \
	    "tile-place-gate=$(MAKE) tile-place-gate tile-place-gate-bad" \
	    "check-plan=$(MAKE) check-plan" \
	    "tile-equiv=$(MAKE) tile-equiv tile-equiv-bad" \
	    "tile-early=$(MAKE) tile-early" \
	    "quadrant-early=$(MAKE) quadrant-early-synth"

.PHONY: bench-tile bench-quadrant ci

# Floorplan and scan targets, and a bad case that must fail
check-plan: tile-place-check
	python3 flow/check_plan.py --def tests/cases/check_plan/pin_wrong_side.def \
	    --chains tests/cases/check_plan/chains.tsv --config flow/ecc_tile/config.mk; \
	    test $$? -eq 1

.PHONY: check-plan

# Early sign-off of the quadrant on its synthesized netlist
quadrant-early-synth: $(QUADRANT_SYNTH)/ecc_quadrant.v
	signoff run signoff/ecc_quadrant.toml -D tile=$(TILE_VIEWS) -j $(SIGNOFF_CORES) --early $< \
	    --out build/signoff/ecc_quadrant.early

.PHONY: quadrant-early-synth

# Rebuild both levels to GDS from a clean checkout, sign them off and run the project's own checks
# The tile's sign-off must pass before the quadrant's, whose levels check reads it.
signoff:
	tests/run_steps.sh \
	    "tile-layout=$(MAKE) tile-final tile-views tile-final-report" \
	    "tile-signoff=$(MAKE) tile-signoff" \
	    "quadrant-layout=$(MAKE) quadrant-final quadrant-final-report" \
	    "quadrant-signoff=$(MAKE) quadrant-signoff" \
	    "flat-timing=$(MAKE) flat-timing flat-timing-bad" \
	    "scan-shift=$(MAKE) scan-shift-tile scan-shift-quadrant scan-shift-bad" \
	    "reset-x=$(MAKE) xprop xprop-bad" \
	    "reports=$(MAKE) tile-reports quadrant-reports reports-bad"

.PHONY: signoff
