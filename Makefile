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
include tools/views.mk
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
# Three chains side by side: the quadrant's bench and the ECO's, the tile's bench and the reset check, and
# the steps that build the tile's placement and the quadrant's netlist one after another.
ci:
	tests/run_steps.sh \
	    "bench-quadrant=$(MAKE) bench-quadrant" \
	    "bench-eco=$(MAKE) bench-eco-ci" \
	    "|" \
	    "bench-tile=$(MAKE) bench-tile" \
	    "reset-x=$(MAKE) xprop-tile-rtl xprop-quadrant-rtl xprop-bad" \
	    "|" \
	    "tile-place=$(MAKE) tile-place tile-place-def tile-place-report" \
	    "tile-place-gate=$(MAKE) tile-place-gate tile-place-gate-bad" \
	    "check-plan=$(MAKE) check-plan" \
	    "script-checks=$(MAKE) quadrant-bumps-bad ir-combined-bad pin-orders-bad prerequisites-bad grt-hold-bad ir-map-check" \
	    "tile-equiv=$(MAKE) tile-equiv tile-equiv-bad" \
	    "tile-early=$(MAKE) tile-early" \
	    "quadrant-early=$(MAKE) quadrant-early-synth"

.PHONY: bench-tile bench-quadrant ci

# Release 1.3's ECO: release 1.2's RTL, reference model and testbench stay as they are, and the
# patches in eco/ are applied to a copy of them in the build folder. The copy is made again only
# when the content of the patches or of the copied files changes.
ECO_WORK ?= build/eco1
ECO_SRC = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_PATCHES) $$(find rtl model tb -type f | sort) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch \
	        || { echo "eco: FAIL $$patch does not apply to release 1.2's sources"; exit 1; }; \
	done
	touch $@

eco-sources: $(ECO_SRC)/applied

bench-eco:
	$(MAKE) eco-sources
	signoff run signoff/ecc_quadrant_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/ecc_quadrant_eco1.bench

# The ECO's function checks that need only its sources
bench-eco-ci: eco-sources
	signoff run signoff/ecc_quadrant_eco1.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/ecc_quadrant_eco1.ci

.PHONY: eco-sources bench-eco bench-eco-ci

include tools/eco.mk
include tools/eco_mutants.mk

# The ECO's own checks, by the release's targets on the ECO's layout, sign-off and sources
ECO_SIGNOFF ?= build/signoff/ecc_quadrant_eco1.full
ECO_LAYOUT = RESULTS_ecc_quadrant=$(ECO_RESULTS) SIGNOFF_PARASITICS_ecc_quadrant=$(ECO_SIGNOFF)/parasitics
ECO_FLAT = FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_TOP_SPEF_slow=$(ECO_SIGNOFF)/parasitics/SS.spef \
    FLAT_TOP_SPEF_fast=$(ECO_SIGNOFF)/parasitics/FF.spef

# List the nets whose wiring the ECO changed, with the reason for each
eco-nets: $(ECO_RESULTS)/6_final.gds
	python3 flow/eco_nets.py $(WORK_ecc_quadrant)/ecc_quadrant_final.def $(ECO_RESULTS)/6_final.def \
	    --touched $(ECO_WORK)/layout/nets.txt --out $(ECO_WORK)/layout/rerouted.tsv

# Draw tile 0's configuration fence before and after the ECO, new and removed cells marked
# This picture needs a Python with matplotlib; make signoff does not draw it.
PICTURE_PYTHON ?= /usr/bin/python3
eco-pictures: $(ECO_RESULTS)/6_final.gds
	$(PICTURE_PYTHON) flow/eco_picture.py $(WORK_ecc_quadrant)/ecc_quadrant_final.def $(ECO_RESULTS)/6_final.def \
	    --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) \
	    --area 72 1.08 118 5.4 --out runs/eco1_csr0.png

eco-flat-timing:
	$(MAKE) flat-timing $(ECO_FLAT) FLAT_BUILD=$(ECO_WORK)/flat_timing

eco-scan-shift:
	$(MAKE) scan-shift-quadrant SCAN_SIM=$(ECO_WORK)/scan_sim SCAN_QUADRANT_NETLIST=$(ECO_RESULTS)/6_final.v \
	    SCAN_QUADRANT_CHAINS=$(ECO_RESULTS)/scan_chains.tsv

eco-xprop: eco-sources
	$(MAKE) xprop-quadrant-rtl xprop-quadrant-gate xprop-quadrant-route XPROP_BUILD=$(ECO_WORK)/xprop \
	    XPROP_RTL_QUADRANT="$(RTL_eco1)" XPROP_QUADRANT_SYNTH=$(ECO_WORK)/synth/ecc_quadrant.v \
	    XPROP_QUADRANT_ROUTE=$(ECO_RESULTS)/6_final.v

# Hand-off views written again from the ECO's database, their checks and the comparison with flat timing
eco-views:
	$(MAKE) views views-check views-check-bad views-sdc-check views-sdc-check-bad VIEWS_REMAKE_LAYOUT=0 \
	    VIEWS_OUT=$(ECO_WORK)/views $(ECO_LAYOUT)

eco-views-model-compare:
	$(MAKE) views-model-compare VIEWS_REMAKE_LAYOUT=0 VIEWS_OUT=$(ECO_WORK)/views $(ECO_LAYOUT) $(ECO_FLAT) \
	    MODEL_VIEWS=$(ECO_WORK)/views/ecc_quadrant MODEL_BUILD=$(ECO_WORK)/views_model_compare

# Pin tables of the ECO's layout against release 1.2's committed ones, and the IR maps of its sign-off
eco-pin-orders:
	$(MAKE) pin-orders PIN_ORDER_DEFS="$(ECO_RESULTS)/6_final.def $(WORK_ecc_tile)/ecc_tile_final.def" \
	    PIN_ORDER_DIR=$(ECO_WORK)/pins
	for table in doc/pins/*.csv; do \
	    diff <(grep -v '^#' $$table) <(grep -v '^#' $(ECO_WORK)/pins/$$(basename $$table)) \
	        || { echo "eco: FAIL $$(basename $$table) differs from release 1.2's"; exit 1; }; \
	done
	@echo "eco: the pin tables equal release 1.2's, their header lines aside"

eco-reports:
	$(MAKE) quadrant-reports REPORTS=$(ECO_WORK)/reports REPORT_QUADRANT_RESULTS=$(ECO_RESULTS) \
	    REPORT_QUADRANT_IR=$(ECO_SIGNOFF)/ir
	$(MAKE) ir-combined IR_QUADRANT_REPORT=$(ECO_SIGNOFF)/report.json

.PHONY: eco-nets eco-pictures eco-flat-timing eco-scan-shift eco-xprop eco-views eco-views-model-compare eco-pin-orders eco-reports

# Floorplan and scan targets, and bad cases that must fail
# The routed tile is held to 51% to 53% utilization. Its placement comes before the clock tree and
# repair, which added 6.4% to the placed area in tile run 16 (8,488 to 9,034.5 um2 with the taps),
# so the placed stage is held to that band less the growth.
PLACE_BAND_ecc_tile = 47.9 49.8

check-plan: tile-place-check
	python3 flow/check_plan.py --def tests/cases/check_plan/pin_wrong_side.def \
	    --chains tests/cases/check_plan/chains.tsv --config flow/ecc_tile/config.mk; \
	    test $$? -eq 1
	python3 flow/check_plan.py --def tests/cases/check_plan/utilization_low.def \
	    --chains tests/cases/check_plan/chains.tsv --config flow/ecc_tile/config.mk \
	    | tee $(WORK_ecc_tile)/check_plan_bad.txt; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL utilization: 50.6% of the core less the keep-out" $(WORK_ecc_tile)/check_plan_bad.txt
	python3 flow/check_plan.py --def tests/cases/check_plan/ports_far.def \
	    --chains tests/cases/check_plan/chains.tsv --config flow/ecc_tile/config.mk \
	    | tee $(WORK_ecc_tile)/check_plan_ports_bad.txt; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL port buffers: 28 cells of 32 ports beyond 5 um of their pins" $(WORK_ecc_tile)/check_plan_ports_bad.txt
	test "$$(grep -c '^FAIL' $(WORK_ecc_tile)/check_plan_ports_bad.txt)" = 1

.PHONY: check-plan

# Layout scripts' own outputs and their bad cases
SCRIPT_CHECKS ?= build/script_checks

# Compare the feed points of the routed top with the committed ones
quadrant-bumps-check:
	@echo "bumps: feed points of $(WORK_ecc_quadrant)/ecc_quadrant_final.def against signoff/ecc_quadrant_bumps.toml"
	python3 flow/ecc_quadrant/bump_sources.py $(WORK_ecc_quadrant)/ecc_quadrant_final.def \
	    $(SCRIPT_CHECKS)/bumps/ecc_quadrant_bumps.toml --compare signoff/ecc_quadrant_bumps.toml

quadrant-bumps-bad:
	rm -rf $(SCRIPT_CHECKS)/bumps_bad && mkdir -p $(SCRIPT_CHECKS)/bumps_bad
	@echo "bumps: a committed file with one point moved must fail"
	python3 flow/ecc_quadrant/bump_sources.py tests/cases/bumps/bumps.def $(SCRIPT_CHECKS)/bumps_bad/bumps.toml \
	    --compare tests/cases/bumps/bumps_moved.toml 2>&1 | tee $(SCRIPT_CHECKS)/bumps_bad/compare.txt; \
	    test $${PIPESTATUS[0]} -eq 1 || { echo "bumps: FAIL the moved point was not caught"; exit 1; }
	grep -q "VSS committed point M9 (66.880, 17.500) is not in the DEF" $(SCRIPT_CHECKS)/bumps_bad/compare.txt
	grep -q "VSS point M9 (66.880, 16.500) from the DEF is not committed" $(SCRIPT_CHECKS)/bumps_bad/compare.txt
	grep -q "FAIL 1 of 40 feed points" $(SCRIPT_CHECKS)/bumps_bad/compare.txt
	@echo "bumps: the bad case failed on the moved point"

# The repair's hold allowance after global routing against a pair of small tables: one whose largest
# difference needs more than the allowance given, and one with pins missing after global routing
grt-hold-bad:
	rm -rf $(SCRIPT_CHECKS)/grt_hold_bad && mkdir -p $(SCRIPT_CHECKS)/grt_hold_bad
	@echo "grt_hold_compare: an allowance under the largest difference plus 5 ps must fail with exit 1"
	python3 flow/grt_hold_compare.py tests/cases/grt_hold/grt.tsv tests/cases/grt_hold/routed.tsv --allowance 22 \
	    > $(SCRIPT_CHECKS)/grt_hold_bad/small.txt; test $$? -eq 1
	grep -q "^grt_hold_compare: FAIL the repair's allowance of 22 ps is under the 23 ps needed" $(SCRIPT_CHECKS)/grt_hold_bad/small.txt
	python3 flow/grt_hold_compare.py tests/cases/grt_hold/grt.tsv tests/cases/grt_hold/routed.tsv --allowance 23
	@echo "grt_hold_compare: a routed pin missing after global routing must fail"
	! python3 flow/grt_hold_compare.py tests/cases/grt_hold/grt_short.tsv tests/cases/grt_hold/routed.tsv --allowance 30 \
	    > $(SCRIPT_CHECKS)/grt_hold_bad/short.txt 2>&1
	grep -q "^grt_hold_compare: FAIL 2 routed input pins not read after global routing" $(SCRIPT_CHECKS)/grt_hold_bad/short.txt

.PHONY: grt-hold-bad

# Add the tile's and the quadrant's drop at 1.2 times the workload's power
IR_TILE_REPORT ?= build/signoff/ecc_tile.full/report.json
IR_QUADRANT_REPORT ?= build/signoff/ecc_quadrant.full/report.json

ir-combined:
	python3 flow/ir_combined.py --tile $(IR_TILE_REPORT) --quadrant $(IR_QUADRANT_REPORT)

ir-combined-bad:
	rm -rf $(SCRIPT_CHECKS)/ir_combined_bad && mkdir -p $(SCRIPT_CHECKS)/ir_combined_bad
	@echo "ir_combined: a sum over 3% on VDD must fail with exit 1"
	python3 flow/ir_combined.py --tile tests/cases/ir_combined/tile.json \
	    --quadrant tests/cases/ir_combined/quadrant_over.json | tee $(SCRIPT_CHECKS)/ir_combined_bad/over.txt; \
	    test $${PIPESTATUS[0]} -eq 1 || { echo "ir_combined: FAIL the sum over 3% did not exit 1"; exit 1; }
	grep -q "^VDD .* 3.109 .* FAIL$$" $(SCRIPT_CHECKS)/ir_combined_bad/over.txt
	grep -q "^VSS .* 1.957 .* pass$$" $(SCRIPT_CHECKS)/ir_combined_bad/over.txt
	grep -q "ir_combined: FAIL VDD 3.109% at 1.2 times the power" $(SCRIPT_CHECKS)/ir_combined_bad/over.txt
	@echo "ir_combined: a report without the VSS item must fail with exit 2"
	python3 flow/ir_combined.py --tile tests/cases/ir_combined/tile.json \
	    --quadrant tests/cases/ir_combined/quadrant_no_vss.json | tee $(SCRIPT_CHECKS)/ir_combined_bad/no_vss.txt; \
	    test $${PIPESTATUS[0]} -eq 2 || { echo "ir_combined: FAIL the missing VSS item did not exit 2"; exit 1; }
	grep -q "ERROR .*quadrant_no_vss.json: the ir check has no item drop/VSS" \
	    $(SCRIPT_CHECKS)/ir_combined_bad/no_vss.txt
	@echo "ir_combined: both bad cases failed as they should"

# Write the pin order of both levels' north and south edges
PIN_ORDER_DEFS ?= $(WORK_ecc_quadrant)/ecc_quadrant_final.def $(WORK_ecc_tile)/ecc_tile_final.def
PIN_ORDER_DIR ?= doc/pins

pin-orders:
	python3 flow/pin_order.py $(PIN_ORDER_DEFS) --out $(PIN_ORDER_DIR)

pin-orders-bad:
	rm -rf $(SCRIPT_CHECKS)/pin_orders_bad && mkdir -p $(SCRIPT_CHECKS)/pin_orders_bad
	@echo "pin_order: a DEF with an unplaced pin must fail"
	python3 flow/pin_order.py tests/cases/pin_order/unplaced.def --out $(SCRIPT_CHECKS)/pin_orders_bad \
	    | tee $(SCRIPT_CHECKS)/pin_orders_bad/unplaced.txt; \
	    test $${PIPESTATUS[0]} -eq 1 || { echo "pin_order: FAIL the unplaced pin was not caught"; exit 1; }
	grep -q "FAIL .*unplaced.def: pin phy_rd_cw\[1\] has no placement" $(SCRIPT_CHECKS)/pin_orders_bad/unplaced.txt
	test ! -e $(SCRIPT_CHECKS)/pin_orders_bad/ecc_quadrant_south.csv
	@echo "pin_order: the bad case failed on the unplaced pin"

.PHONY: quadrant-bumps-check quadrant-bumps-bad ir-combined ir-combined-bad pin-orders pin-orders-bad

# Early sign-off of the quadrant on its synthesized netlist
quadrant-early-synth: $(QUADRANT_SYNTH)/ecc_quadrant.v
	signoff run signoff/ecc_quadrant.toml -D tile=$(TILE_VIEWS) -j $(SIGNOFF_CORES) --early $< \
	    --out build/signoff/ecc_quadrant.early

.PHONY: quadrant-early-synth

# Check the tools, the flow and the Python modules that make signoff needs
PREREQUISITE_WORK ?= build/prereq_work
PREREQUISITE_PYTHON ?= python3
PREREQUISITES = $(addprefix --command ,signoff $(TOOL_COMMANDS) $(OPENROAD) verilator $(PREREQUISITE_PYTHON)) \
    --path $(FLOW_HOME)/Makefile --path $(FLOW_HOME)/platforms/asap7 \
    --module $(PREREQUISITE_PYTHON) yaml

prerequisites:
	tests/check_prerequisites.sh $(PREREQUISITES)

# Show that a Python without PyYAML and a missing layout command are both named
prerequisites-bad:
	rm -rf $(PREREQUISITE_WORK) && mkdir -p $(PREREQUISITE_WORK)
	printf '#!/bin/sh\ncase "$$*" in *yaml*) exit 1 ;; esac\nexec python3 "$$@"\n' > $(PREREQUISITE_WORK)/python
	chmod +x $(PREREQUISITE_WORK)/python
	@echo "prerequisites: a Python without PyYAML and a missing layout command must fail"
	$(MAKE) --no-print-directory prerequisites PREREQUISITE_PYTHON=$(PREREQUISITE_WORK)/python \
	    PNR=$(PREREQUISITE_WORK)/missing_layout_command 2>&1 | tee $(PREREQUISITE_WORK)/check.txt; \
	    test $${PIPESTATUS[0]} -ne 0 || { echo "prerequisites: FAIL the missing items passed"; exit 1; }
	grep -q "^prerequisites: MISSING python module yaml in $(PREREQUISITE_WORK)/python$$" \
	    $(PREREQUISITE_WORK)/check.txt
	grep -q "^prerequisites: MISSING command $(PREREQUISITE_WORK)/missing_layout_command$$" $(PREREQUISITE_WORK)/check.txt
	grep -q "^prerequisites: FAIL .*command $(PREREQUISITE_WORK)/missing_layout_command.*python module yaml" \
	    $(PREREQUISITE_WORK)/check.txt
	@echo "prerequisites: the bad case failed and named both items"

.PHONY: prerequisites prerequisites-bad

# Draw the IR maps of a small case with the plain Python that make signoff runs, then show that
# a voltage file with an unreadable line fails
ir-map-check:
	rm -rf $(SCRIPT_CHECKS)/ir_map && mkdir -p $(SCRIPT_CHECKS)/ir_map
	@echo "ir_map: the maps of a small case must be drawn, with its worst drop of each rail"
	python3 -B flow/ir_map.py --ir tests/cases/report_ir/good --def tests/cases/report_cells/slvt_heavy.def \
	    --name good --out $(SCRIPT_CHECKS)/ir_map | tee $(SCRIPT_CHECKS)/ir_map/good.txt; \
	    test $${PIPESTATUS[0]} -eq 0 || { echo "ir_map: FAIL the small case was not drawn"; exit 1; }
	grep -q "^ir_map: VDD worst drop 3.79 mV (0.54% of 0.7 V) at (9.18, 6.48) um over 6 terminals" \
	    $(SCRIPT_CHECKS)/ir_map/good.txt
	grep -q "^ir_map: VSS worst drop 2.64 mV (0.38% of 0.7 V) at (1.08, 11.61) um over 6 terminals" \
	    $(SCRIPT_CHECKS)/ir_map/good.txt
	for rail in VDD VSS; do \
	    grep -q '<image .*href="data:image/png;base64,' $(SCRIPT_CHECKS)/ir_map/good_$${rail}_ir.svg \
	        || { echo "ir_map: FAIL no map image in good_$${rail}_ir.svg"; exit 1; }; \
	done
	@echo "ir_map: a voltage file with an unreadable line must fail"
	python3 -B flow/ir_map.py --ir tests/cases/report_ir/ir --def tests/cases/report_cells/slvt_heavy.def \
	    --name bad --out $(SCRIPT_CHECKS)/ir_map/bad > $(SCRIPT_CHECKS)/ir_map/bad.txt 2>&1; \
	    test $$? -eq 1 || { cat $(SCRIPT_CHECKS)/ir_map/bad.txt; echo "ir_map: FAIL the bad case passed"; exit 1; }
	grep "VDD.voltage.csv line 6: cannot read" $(SCRIPT_CHECKS)/ir_map/bad.txt
	@echo "ir_map: the small case was drawn and the bad case failed"

.PHONY: ir-map-check

# Rebuild both levels to GDS from a clean checkout, sign them off and run the project's own checks
# The tile's sign-off must pass before the quadrant's, whose levels check reads it. The
# prerequisites come first, so that a missing tool stops the run before its first step.
signoff: prerequisites
	tests/run_steps.sh \
	    "tile-layout=$(MAKE) tile-final tile-final-report tile-final-check" \
	    "tile-signoff=$(MAKE) tile-signoff" \
	    "tile-views=$(MAKE) tile-views" \
	    "quadrant-layout=$(MAKE) quadrant-final quadrant-final-report quadrant-bumps-check" \
	    "quadrant-signoff=$(MAKE) quadrant-signoff" \
	    "flat-timing=$(MAKE) flat-timing flat-timing-bad" \
	    "views-compare=$(MAKE) views-compare" \
	    "views-compare-bad=$(MAKE) views-compare-bad" \
	    "views-model-compare=$(MAKE) views-model-compare" \
	    "scan-shift=$(MAKE) scan-shift-tile scan-shift-quadrant scan-shift-bad" \
	    "reset-x=$(MAKE) xprop xprop-bad" \
	    "reports=$(MAKE) tile-reports quadrant-reports quadrant-census quadrant-latency quadrant-power-classes reports-bad quadrant-grt-hold" \
	    "ir-combined=$(MAKE) ir-combined ir-combined-bad" \
	    "eco-layout=$(MAKE) eco-start-check eco-start-check-bad eco eco-nets" \
	    "eco-signoff=$(MAKE) eco-signoff eco-timing" \
	    "eco-flat-timing=$(MAKE) eco-flat-timing" \
	    "eco-scan-shift=$(MAKE) eco-scan-shift" \
	    "eco-reset-x=$(MAKE) eco-xprop" \
	    "eco-mutants=$(MAKE) eco-mutants eco-mutants-bad" \
	    "eco-views=$(MAKE) eco-views eco-pin-orders eco-reports" \
	    "eco-views-model-compare=$(MAKE) eco-views-model-compare"

.PHONY: signoff
