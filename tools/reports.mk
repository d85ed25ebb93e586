# Layout reports beyond sign-off

PNR ?= /usr/local/bin/laypnr
IR_PYTHON ?= /usr/bin/python3
REPORTS ?= build/reports
REPORT_THREADS ?= 4
IR_MAP_DIR ?= $(REPORTS)

# Inputs by level
REPORT_TILE_RESULTS ?= build/tile_flow/results/asap7/ecc_tile/base
REPORT_TILE_DEF ?= build/tile_flow/ecc_tile_final.def
REPORT_TILE_IR ?= build/signoff/ecc_tile.full/ir
REPORT_TILE_VIEWS ?= build/tile_flow/views
REPORT_QUADRANT_RESULTS ?= build/quad_flow/results/asap7/ecc_quadrant/base
REPORT_QUADRANT_DEF ?= $(REPORT_QUADRANT_RESULTS)/6_final.def
REPORT_QUADRANT_IR ?= build/signoff/ecc_quadrant.full/ir
REPORT_QUADRANT_VIEWS ?= $(REPORT_TILE_VIEWS)/ecc_tile_%.lib

# Stop on the first input that is missing
# $(1) files
define report_inputs
@for file in $(1); do \
    test -f $$file || { echo "reports: FAIL missing $$file"; exit 1; }; \
done
endef

# Count cells by threshold, and on request the placed utilization
# $(1) level, $(2) DEF, $(3) extra options
define cell_report
mkdir -p $(REPORTS)/$(1)
@echo "reports: $(1) cells in $(2)"
$(call report_inputs,$(2))
set -o pipefail; python3 -B flow/report_cells.py --def $(2) $(3) | tee $(REPORTS)/$(1)/cells.txt
endef

# Time the clock tree at the slow and the fast corner, one corner a session
# $(1) level, $(2) database, $(3) parasitics, $(4) macro views with % for the corner
define clock_report
mkdir -p $(REPORTS)/$(1)
$(call report_inputs,$(2) $(3) constraints/$(1)_func.sdc $(subst %,slow,$(4)) $(subst %,fast,$(4)))
for corner in slow fast; do \
    echo "reports: $(1) clock tree at the $$corner corner, log in $(REPORTS)/$(1)/clock_$$corner.txt"; \
    CLOCK_CORNER=$$corner CLOCK_DB=$(2) CLOCK_SPEF=$(3) CLOCK_SDC=constraints/$(1)_func.sdc \
    CLOCK_MACRO_LIBS="$(subst %,$$corner,$(4))" \
        $(PNR) -no_splash -threads $(REPORT_THREADS) -exit flow/report_clock.tcl \
        > $(REPORTS)/$(1)/clock_$$corner.txt 2>&1 \
        || { tail -5 $(REPORTS)/$(1)/clock_$$corner.txt; \
             echo "reports: FAIL $(1) clock report at $$corner"; exit 1; }; \
    grep -q "^report_clock: done" $(REPORTS)/$(1)/clock_$$corner.txt \
        || { echo "reports: FAIL $(1) clock report at $$corner did not finish"; exit 1; }; \
    grep -E "^(report_clock: [^d]|register|macro|balance|all registers|report_clock_skew|clock power)" \
        $(REPORTS)/$(1)/clock_$$corner.txt; \
done
endef

# Draw the IR drop of each rail from a sign-off run
# $(1) level, $(2) DEF for the die outline, $(3) the run's ir folder
define ir_report
@echo "reports: $(1) IR maps from $(3)"
$(call report_inputs,$(2) $(3)/VDD.voltage.csv $(3)/VSS.voltage.csv)
$(IR_PYTHON) flow/ir_map.py --ir $(3) --def $(2) --name $(1) --out $(IR_MAP_DIR)
endef

tile-reports:
	$(call cell_report,ecc_tile,$(REPORT_TILE_DEF),--utilization)
	$(call clock_report,ecc_tile,$(REPORT_TILE_RESULTS)/6_final.odb,$(REPORT_TILE_RESULTS)/6_final.spef,)
	$(call ir_report,ecc_tile,$(REPORT_TILE_DEF),$(REPORT_TILE_IR))

quadrant-reports:
	$(call cell_report,ecc_quadrant,$(REPORT_QUADRANT_DEF),)
	$(call clock_report,ecc_quadrant,$(REPORT_QUADRANT_RESULTS)/6_final.odb,$(REPORT_QUADRANT_RESULTS)/6_final.spef,\
	    $(REPORT_QUADRANT_VIEWS))
	$(call ir_report,ecc_quadrant,$(REPORT_QUADRANT_DEF),$(REPORT_QUADRANT_IR))

# Show that each report fails on a bad input
reports-bad:
	mkdir -p $(REPORTS)/bad
	@echo "reports: cells of a DEF with too many SLVT cells and too full a core must fail"
	python3 -B flow/report_cells.py --def tests/cases/report_cells/slvt_heavy.def --utilization \
	    > $(REPORTS)/bad/cells.txt 2>&1; test $$? -eq 1
	grep "FAIL SLVT share" $(REPORTS)/bad/cells.txt
	grep "FAIL utilization" $(REPORTS)/bad/cells.txt
	@echo "reports: clock report with a clock that reaches no register must fail"
	$(call report_inputs,$(REPORT_TILE_RESULTS)/6_final.odb $(REPORT_TILE_RESULTS)/6_final.spef)
	! CLOCK_CORNER=slow CLOCK_DB=$(REPORT_TILE_RESULTS)/6_final.odb CLOCK_SPEF=$(REPORT_TILE_RESULTS)/6_final.spef \
	    CLOCK_SDC=tests/cases/report_clock/unclocked.sdc \
	    $(PNR) -no_splash -threads $(REPORT_THREADS) -exit flow/report_clock.tcl > $(REPORTS)/bad/clock.txt 2>&1
	grep "no register clock pin" $(REPORTS)/bad/clock.txt
	@echo "reports: IR map of a voltage file with an unreadable line must fail"
	! $(IR_PYTHON) flow/ir_map.py --ir tests/cases/report_ir/ir --def tests/cases/report_cells/slvt_heavy.def \
	    --name bad --out $(REPORTS)/bad > $(REPORTS)/bad/ir.txt 2>&1
	grep "VDD.voltage.csv line 6: cannot read" $(REPORTS)/bad/ir.txt
	@echo "reports: every bad case failed as it should"

.PHONY: tile-reports quadrant-reports reports-bad
