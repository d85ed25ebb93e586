# Flat timing of the quadrant across its tiles

FLOW_HOME ?= /opt/orfs/flow
PNR ?= /usr/local/bin/laypnr
FLAT_BUILD ?= build/flat_timing
FLAT_THREADS ?= 4
FLAT_PATH_COUNT ?= 3
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_VT ?= RVT LVT SLVT

# Netlists and parasitics by level
# Sign-off's extraction of each corner is taken where it is newer than the netlist, else the flow's own SPEF.
FLAT_TILE_RESULTS ?= build/tile_flow/results/asap7/ecc_tile/base
FLAT_TOP_RESULTS ?= build/quad_flow/results/asap7/ecc_quadrant/base
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
flat_spef = $(shell if [ -f $(1) ] && [ $(1) -nt $(3) ]; then echo $(1); else echo $(2); fi)
FLAT_TILE_SPEF_slow ?= $(call flat_spef,build/signoff/ecc_tile.full/parasitics/SS.spef,$(FLAT_TILE_RESULTS)/6_final.spef,$(FLAT_TILE_NETLIST))
FLAT_TILE_SPEF_fast ?= $(call flat_spef,build/signoff/ecc_tile.full/parasitics/FF.spef,$(FLAT_TILE_RESULTS)/6_final.spef,$(FLAT_TILE_NETLIST))
FLAT_TOP_SPEF_slow ?= $(call flat_spef,build/signoff/ecc_quadrant.full/parasitics/SS.spef,$(FLAT_TOP_RESULTS)/6_final.spef,$(FLAT_TOP_NETLIST))
FLAT_TOP_SPEF_fast ?= $(call flat_spef,build/signoff/ecc_quadrant.full/parasitics/FF.spef,$(FLAT_TOP_RESULTS)/6_final.spef,$(FLAT_TOP_NETLIST))

# The tile's own sign-off figures, for the paths inside each tile
FLAT_TILE_REFERENCE ?= build/signoff/ecc_tile.full/report.json

# Liberty files of a corner, $(1) WC or BC, as the platform lists them
define flat_libs
$$(printf 'flat-libs:\n\t@echo $$(%s_NLDM_LIB_FILES)\n' $(1) | MAKEFLAGS= $(MAKE) -s --no-print-directory \
    -f $(FLOW_HOME)/platforms/asap7/config.mk -f - PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    ASAP7_USE_VT="$(FLAT_VT)" flat-libs)
endef

# One mode at one corner in a session of its own, $(1) mode, $(2) corner, $(3) WC or BC, $(4) log stem,
# $(5) extra settings; its status goes to the .rc file beside the log
define flat_session
echo "flat-timing: $(1) $(2)"; \
libs="$(call flat_libs,$(3))"; \
( set -o pipefail; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_WORK=$(FLAT_BUILD) FLAT_LIBS="$$libs" FLAT_SDC=constraints/ecc_quadrant_$(1).sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) \
  FLAT_TOP_SPEF=$(if $(filter 1,$(FLAT_NO_TOP_SPEF)),,$(FLAT_TOP_SPEF_$(2))) FLAT_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) $(5) \
  $(PNR) -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl 2>&1 | tee $(4).log | grep --line-buffered '^flat_timing:' ); \
echo $$? > $(4).rc
endef

# Release 1.1's target for hold in flat timing, in ps
FLAT_HOLD_TARGET ?= 5

# Time every mode and corner, then tabulate
flat-timing:
	mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/*_*.log $(FLAT_BUILD)/*_*.rc $(FLAT_BUILD)/summary.txt
	@$(call flat_session,func,slow,WC,$(FLAT_BUILD)/func_slow)
	@$(call flat_session,func,fast,BC,$(FLAT_BUILD)/func_fast)
	@$(call flat_session,shift,slow,WC,$(FLAT_BUILD)/shift_slow)
	@$(call flat_session,shift,fast,BC,$(FLAT_BUILD)/shift_fast)
	python3 flow/flat_timing_summary.py --reference "$(FLAT_TILE_REFERENCE)" --hold-target $(FLAT_HOLD_TARGET) \
	    --output $(FLAT_BUILD)/summary.txt $(foreach run,func_slow func_fast shift_slow shift_fast,$(FLAT_BUILD)/$(run))

# Show that a tile left out of read_spef, or a wrong instance path, stops the run with its reason
FLAT_BAD_TILES ?= tile[0].u_tile tile[1].u_tile tile[2].u_tile tile[3].u_tile tile[4].u_tile tile[5].u_tile tile[6].u_tile

flat-timing-bad:
	mkdir -p $(FLAT_BUILD)
	@$(call flat_session,func,slow,WC,$(FLAT_BUILD)/bad_missing,FLAT_TILE_PATHS="$(FLAT_BAD_TILES)")
	test "$$(cat $(FLAT_BUILD)/bad_missing.rc)" != 0
	grep -q "flat_timing: FAIL .* drivers with loads lack parasitics" $(FLAT_BUILD)/bad_missing.log
	@$(call flat_session,func,slow,WC,$(FLAT_BUILD)/bad_path,FLAT_TILE_PATHS="$(FLAT_BAD_TILES) u_tile[7]")
	test "$$(cat $(FLAT_BUILD)/bad_path.rc)" != 0
	grep -q "flat_timing: FAIL read_spef -path u_tile\[7\] .* stopped" $(FLAT_BUILD)/bad_path.log
	@echo "flat-timing-bad: the same sessions held to a hold target of 500 ps must fail"
	! python3 flow/flat_timing_summary.py --reference "$(FLAT_TILE_REFERENCE)" --hold-target 500 \
	    --output $(FLAT_BUILD)/bad_target.txt $(foreach run,func_slow func_fast shift_slow shift_fast,$(FLAT_BUILD)/$(run))
	grep -q "func fast: hold slack .*, under the target of 500.0" $(FLAT_BUILD)/bad_target.txt
	@echo "flat-timing-bad: every case fails as it must"

.PHONY: flat-timing flat-timing-bad
