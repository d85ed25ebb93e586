# Layout reports beyond sign-off

PNR ?= /usr/local/bin/laypnr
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
python3 -B flow/ir_map.py --ir $(3) --def $(2) --name $(1) --out $(IR_MAP_DIR)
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

# Hold census, clock latency and power by cell class, each on the usual quadrant run unless told
CENSUS_RESULTS ?= build/quad_flow/results/asap7/ecc_quadrant/base
LATENCY_RESULTS ?= build/quad_flow/results/asap7/ecc_quadrant/base
POWER_RESULTS ?= build/quad_flow/results/asap7/ecc_quadrant/base
POWER_SIGNOFF ?= build/signoff/ecc_quadrant.full
POWER_RECORD ?= runs/signoff.csv
QUADRANT_VIEW_PATTERN ?= $(REPORT_TILE_VIEWS)/ecc_tile_%corner%.lib
CENSUS_DIR = $(REPORTS)/ecc_quadrant/census

# The project's target for the top's hold buffers
CENSUS_MAX_HOLD_BUFFERS ?= 8000

# Run one session of the layout program and stop unless it ends with its done line
# $(1) script, $(2) environment, $(3) log, $(4) what it does
define report_session
echo "reports: $(strip $(4)), log in $(3)"; \
$(2) $(PNR) -no_splash -threads $(REPORT_THREADS) -exit $(1) > $(3) 2>&1 \
    && grep -q "^$(basename $(notdir $(1))): done" $(3) \
    || { tail -5 $(3); echo "reports: FAIL $(strip $(4))"; exit 1; }
endef

# List the hold buffers of each stage, time every endpoint's hold before repair at FF in each mode,
# and count them by path class
quadrant-census:
	mkdir -p $(CENSUS_DIR)
	$(call report_inputs,$(addprefix $(CENSUS_RESULTS)/,4_0_before_repair.odb 4_cts.odb 5_1_grt.odb 6_final.odb) \
	    constraints/ecc_quadrant_func.sdc constraints/ecc_quadrant_shift.sdc $(subst %corner%,fast,$(QUADRANT_VIEW_PATTERN)))
	for stage in 4_cts 5_1_grt 6_final; do \
	    log=$(CENSUS_DIR)/buffers_$$stage.log; \
	    $(call report_session,flow/hold_census.tcl,CENSUS_TASK=buffers CENSUS_DB=$(CENSUS_RESULTS)/$$stage.odb \
	        CENSUS_OUT=$(CENSUS_DIR)/buffers_$$stage.tsv,$$log,hold buffers of $$stage); \
	done
	for mode in func shift; do \
	    log=$(CENSUS_DIR)/endpoints_$$mode.log; \
	    $(call report_session,flow/hold_census.tcl,CENSUS_TASK=endpoints CENSUS_CORNER=fast \
	        CENSUS_DB=$(CENSUS_RESULTS)/4_0_before_repair.odb CENSUS_SDC=constraints/ecc_quadrant_$$mode.sdc \
	        CENSUS_MACRO_LIBS=$(QUADRANT_VIEW_PATTERN) CENSUS_OUT=$(CENSUS_DIR)/endpoints_$$mode.tsv,$$log,\
	        hold before repair in $$mode mode at FF); \
	done
	set -o pipefail; python3 -B flow/hold_census.py --buffers $(CENSUS_DIR)/buffers_6_final.tsv \
	    --stage cts=$(CENSUS_DIR)/buffers_4_cts.tsv --stage grt=$(CENSUS_DIR)/buffers_5_1_grt.tsv \
	    --endpoints func=$(CENSUS_DIR)/endpoints_func.tsv --endpoints shift=$(CENSUS_DIR)/endpoints_shift.tsv \
	    --table $(REPORTS)/ecc_quadrant/hold_buffers.tsv \
	    $(if $(CENSUS_MAX_HOLD_BUFFERS),--max-hold-buffers $(CENSUS_MAX_HOLD_BUFFERS)) \
	    | tee $(REPORTS)/ecc_quadrant/hold_census.txt

# Break the routed tree's latency down at SS and FF in both modes, one corner a session
quadrant-latency:
	mkdir -p $(REPORTS)/ecc_quadrant
	$(call report_inputs,$(LATENCY_RESULTS)/6_final.odb $(LATENCY_RESULTS)/6_final.spef constraints/ecc_quadrant_func.sdc \
	    constraints/ecc_quadrant_shift.sdc $(foreach corner,slow fast,$(subst %corner%,$(corner),$(QUADRANT_VIEW_PATTERN))))
	for corner in slow fast; do \
	    for mode in func shift; do \
	        log=$(REPORTS)/ecc_quadrant/latency_$${corner}_$$mode.txt; \
	        $(call report_session,flow/clock_latency.tcl,LATENCY_CORNER=$$corner LATENCY_DB=$(LATENCY_RESULTS)/6_final.odb \
	            LATENCY_SPEF=$(LATENCY_RESULTS)/6_final.spef LATENCY_SDC=constraints/ecc_quadrant_$$mode.sdc \
	            LATENCY_MACRO_LIBS=$(QUADRANT_VIEW_PATTERN),$$log,clock latency at $$corner in $$mode mode); \
	        sed -n '/^clock_latency: /,$$p' $$log | grep -v '^\['; \
	    done; \
	done

# Add up the top's power by cell class with sign-off's extraction and workload activity, at its
# typical corner
quadrant-power-classes:
	mkdir -p $(REPORTS)/ecc_quadrant
	$(call report_inputs,$(POWER_RESULTS)/6_final.odb $(POWER_SIGNOFF)/parasitics/TT.spef \
	    $(POWER_SIGNOFF)/activity/activity.tcl constraints/ecc_quadrant_func.sdc $(POWER_RECORD) \
	    $(subst %corner%,typical,$(QUADRANT_VIEW_PATTERN)))
	$(call report_session,flow/power_classes.tcl,POWER_CORNER=typical POWER_DB=$(POWER_RESULTS)/6_final.odb \
	    POWER_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	    POWER_SDC=constraints/ecc_quadrant_func.sdc POWER_RECORD=$(POWER_RECORD) \
	    POWER_MACRO_LIBS=$(QUADRANT_VIEW_PATTERN),$(REPORTS)/ecc_quadrant/power_classes.txt,power by cell class)
	grep -v -E '^(\[|read )' $(REPORTS)/ecc_quadrant/power_classes.txt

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
	! python3 -B flow/ir_map.py --ir tests/cases/report_ir/ir --def tests/cases/report_cells/slvt_heavy.def \
	    --name bad --out $(REPORTS)/bad > $(REPORTS)/bad/ir.txt 2>&1
	grep "VDD.voltage.csv line 6: cannot read" $(REPORTS)/bad/ir.txt
	@echo "reports: hold census over its limit of hold buffers must fail"
	python3 -B flow/hold_census.py --buffers tests/cases/hold_census/buffers_final.tsv \
	    --stage cts=tests/cases/hold_census/buffers_cts.tsv --stage grt=tests/cases/hold_census/buffers_grt.tsv \
	    --endpoints func=tests/cases/hold_census/endpoints_func.tsv --table $(REPORTS)/bad/hold_buffers.tsv \
	    --max-hold-buffers 2 > $(REPORTS)/bad/census.txt 2>&1; test $$? -eq 1
	grep "FAIL 3 hold buffers, over the limit of 2" $(REPORTS)/bad/census.txt
	@echo "reports: hold census of a table with a line cut short must fail"
	python3 -B flow/hold_census.py --buffers tests/cases/hold_census/buffers_cut.tsv \
	    --stage cts=tests/cases/hold_census/buffers_cts.tsv --endpoints func=tests/cases/hold_census/endpoints_func.tsv \
	    --table $(REPORTS)/bad/hold_buffers.tsv > $(REPORTS)/bad/census_cut.txt 2>&1; test $$? -eq 1
	grep "buffers_cut.tsv line 3: cannot read" $(REPORTS)/bad/census_cut.txt
	@echo "reports: power by class with an activity file cut short must fail"
	! POWER_CORNER=typical POWER_DB=$(POWER_RESULTS)/6_final.odb POWER_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
	    POWER_ACTIVITY=tests/cases/power_classes/activity_cut.tcl POWER_SDC=constraints/ecc_quadrant_func.sdc \
	    POWER_RECORD=$(POWER_RECORD) POWER_MACRO_LIBS=$(QUADRANT_VIEW_PATTERN) \
	    $(PNR) -no_splash -threads $(REPORT_THREADS) -exit flow/power_classes.tcl > $(REPORTS)/bad/power.txt 2>&1
	grep "cannot read tests/cases/power_classes/activity_cut.tcl" $(REPORTS)/bad/power.txt
	@echo "reports: every bad case failed as it should"

.PHONY: tile-reports quadrant-reports quadrant-census quadrant-latency quadrant-power-classes reports-bad
