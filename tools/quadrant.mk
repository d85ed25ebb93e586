# Quadrant synthesis and layout

QUADRANT_CORES ?= 8
TILE_VIEWS ?= build/tile_flow/views
WORK_ecc_quadrant ?= build/quad_flow
QUADRANT_SYNTH = $(WORK_ecc_quadrant)/synth
QUADRANT_RESULTS = $(WORK_ecc_quadrant)/results/asap7/ecc_quadrant/base
RTL_ecc_quadrant = $(shell python3 -c 'import json; print(" ".join(json.load(open("signoff/designs/ecc_quadrant.json"))["files"]))')

# The synthesis script hands every word after the output folder to read_rtl, so -blackbox rides among the sources.
SYNTH_ARGS_ecc_quadrant = -blackbox ecc_tile
SYNTH_ENV_ecc_quadrant = SYNTH_LOCKUP_LATCH=DLLx1_ASAP7_75t_R
FLOW_ARGS_ecc_quadrant = TILE_VIEWS=$(abspath $(TILE_VIEWS)) NUM_CORES=$(QUADRANT_CORES)
CTS_INPUTS_ecc_quadrant = flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_insertion.tcl
GRT_INPUTS_ecc_quadrant = flow/repair_after_grt.tcl flow/hold_repair.tcl
LAYOUT_INPUTS_ecc_quadrant = $(addprefix $(TILE_VIEWS)/ecc_tile,.lef _slow.lib _fast.lib)
MACRO_LIBS_ecc_quadrant = $(TILE_VIEWS)/ecc_tile_%corner%.lib

$(eval $(call level_rules,quadrant,ecc_quadrant))

.PHONY: quadrant-synth quadrant-place quadrant-place-def quadrant-place-report quadrant-cts quadrant-grt \
    quadrant-route quadrant-final quadrant-cts-report quadrant-grt-report quadrant-final-report quadrant-slack \
    quadrant-signoff quadrant-bumps quadrant-picture quadrant-final-picture

# Write the bumps of the routed top as feed points for the drop analysis
quadrant-bumps: $(WORK_ecc_quadrant)/ecc_quadrant_final.def
	python3 flow/ecc_quadrant/bump_sources.py $< signoff/ecc_quadrant_bumps.toml

# Draw the placed and the routed top
quadrant-picture: $(WORK_ecc_quadrant)/ecc_quadrant_place.def
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_VIEWS)/ecc_tile.lef DEF=$< \
	    PNG=$(WORK_ecc_quadrant)/ecc_quadrant_place.png $(OPENROAD) -exit -no_init flow/quadrant_picture.tcl

# The second picture shows the middle of the row, with the clock mux, reset synchronizer and lock-up latches
quadrant-final-picture: $(WORK_ecc_quadrant)/ecc_quadrant_final.def
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_VIEWS)/ecc_tile.lef DEF=$< PICTURE_WIRES=1 \
	    PNG=runs/ecc_quadrant_route.png $(OPENROAD) -exit -no_init flow/quadrant_picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_VIEWS)/ecc_tile.lef DEF=$< PICTURE_WIRES=1 \
	    PICTURE_AREA="690 0 790 131.22" PNG=runs/ecc_quadrant_route_middle.png \
	    $(OPENROAD) -exit -no_init flow/quadrant_picture.tcl

# Hold at the tiles' input pins after global routing against the routed reading of the views'
# comparison (make views-compare first), and the repair's allowance held to what it shows
GRT_HOLD_DIR = $(WORK_ecc_quadrant)/grt_hold
GRT_HOLD_ALLOWANCE = $(shell sed -n 's/^export TILE_HOLD_ALLOWANCE = //p' flow/ecc_quadrant/config.mk)

quadrant-grt-hold: $(QUADRANT_RESULTS)/5_1_grt.odb
	@test -n "$(GRT_HOLD_ALLOWANCE)" || { echo "grt_hold: FAIL no TILE_HOLD_ALLOWANCE in flow/ecc_quadrant/config.mk"; exit 1; }
	@test -f $(COMPARE_BUILD)/func_fast_view.tsv || { echo "grt_hold: FAIL missing $(COMPARE_BUILD)/func_fast_view.tsv"; exit 1; }
	mkdir -p $(GRT_HOLD_DIR)
	GRT_DB=$< GRT_SDC=constraints/ecc_quadrant_func.sdc GRT_TILE_VIEW=$(TILE_VIEWS)/ecc_tile_fast.lib \
	    GRT_TABLE=$(GRT_HOLD_DIR)/grt_hold.tsv $(PNR) -threads 4 -exit flow/grt_pin_hold.tcl > $(GRT_HOLD_DIR)/grt_hold.log 2>&1 \
	    || { tail -5 $(GRT_HOLD_DIR)/grt_hold.log; echo "grt_hold: FAIL flow/grt_pin_hold.tcl"; exit 1; }
	grep "^grt_pin_hold:" $(GRT_HOLD_DIR)/grt_hold.log
	set -o pipefail; python3 -B flow/grt_hold_compare.py $(GRT_HOLD_DIR)/grt_hold.tsv $(COMPARE_BUILD)/func_fast_view.tsv \
	    --allowance $(GRT_HOLD_ALLOWANCE) | tee $(GRT_HOLD_DIR)/compare.txt

.PHONY: quadrant-grt-hold
