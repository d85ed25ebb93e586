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

# Targets for hold in every run (release 1.1) and for setup in func mode at SS (release 1.2), in ps
FLAT_HOLD_TARGET ?= 5
FLAT_SETUP_TARGET ?= 15

# Time every mode and corner, then tabulate
flat-timing:
	mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/*_*.log $(FLAT_BUILD)/*_*.rc $(FLAT_BUILD)/summary.txt
	@$(call flat_session,func,slow,WC,$(FLAT_BUILD)/func_slow)
	@$(call flat_session,func,fast,BC,$(FLAT_BUILD)/func_fast)
	@$(call flat_session,shift,slow,WC,$(FLAT_BUILD)/shift_slow)
	@$(call flat_session,shift,fast,BC,$(FLAT_BUILD)/shift_fast)
	python3 flow/flat_timing_summary.py --reference "$(FLAT_TILE_REFERENCE)" --hold-target $(FLAT_HOLD_TARGET) \
	    --setup-target $(FLAT_SETUP_TARGET) --output $(FLAT_BUILD)/summary.txt $(foreach run,func_slow func_fast shift_slow shift_fast,$(FLAT_BUILD)/$(run))

# Show that a tile left out of read_spef, or a wrong instance path, stops the run with its reason
FLAT_BAD_TILES ?= tile[0].u_tile tile[1].u_tile tile[2].u_tile tile[3].u_tile tile[4].u_tile tile[5].u_tile tile[6].u_tile

flat-timing-bad:
	mkdir -p $(FLAT_BUILD)
	@$(call flat_session,func,slow,WC,$(FLAT_BUILD)/bad_missing,FLAT_TILE_PATHS="$(FLAT_BAD_TILES)")
	test "$$(cat $(FLAT_BUILD)/bad_missing.rc)" != 0
	grep -q "flat_timing: FAIL .* drivers with loads lack parasitics" $(FLAT_BUILD)/bad_missing.log
	test "$$(grep -c '^flat_timing: no parasitics (none) at tile driver tile\[7\]\.u_tile/' $(FLAT_BUILD)/bad_missing.log)" = 5
	@$(call flat_session,func,slow,WC,$(FLAT_BUILD)/bad_path,FLAT_TILE_PATHS="$(FLAT_BAD_TILES) u_tile[7]")
	test "$$(cat $(FLAT_BUILD)/bad_path.rc)" != 0
	grep -q "flat_timing: FAIL read_spef -path u_tile\[7\] .* stopped" $(FLAT_BUILD)/bad_path.log
	@echo "flat-timing-bad: the same sessions held to a hold target of 500 ps must fail"
	! python3 flow/flat_timing_summary.py --reference "$(FLAT_TILE_REFERENCE)" --hold-target 500 \
	    --output $(FLAT_BUILD)/bad_target.txt $(foreach run,func_slow func_fast shift_slow shift_fast,$(FLAT_BUILD)/$(run))
	grep -q "func fast: hold slack .*, under the target of 500.0" $(FLAT_BUILD)/bad_target.txt
	@echo "flat-timing-bad: the same sessions held to a setup target of 500 ps must fail"
	! python3 flow/flat_timing_summary.py --reference "$(FLAT_TILE_REFERENCE)" --setup-target 500 \
	    --output $(FLAT_BUILD)/bad_setup_target.txt $(foreach run,func_slow func_fast shift_slow shift_fast,$(FLAT_BUILD)/$(run))
	grep -q "func slow: setup slack .*, under the target of 500.0" $(FLAT_BUILD)/bad_setup_target.txt
	! grep -q "shift slow: setup slack" $(FLAT_BUILD)/bad_setup_target.txt
	@echo "flat-timing-bad: every case fails as it must"

.PHONY: flat-timing flat-timing-bad

# Compare the tiles' timing views with flat timing, pin by pin and edge by edge
# Each mode and corner is read twice on the same layouts, with the tiles as their views and flat
# (flow/pin_timing.tcl), and twice more flat in func mode with the tiles' derates taken off, all
# cells or their clock trees alone, which break each difference down for the record.
COMPARE_BUILD ?= build/views_compare
COMPARE_TILE_VIEWS ?= $(TILE_VIEWS)
COMPARE_THREADS ?= 3
COMPARE_LIMITS = --optimism 0.5 --host-pessimism 3 --pessimism 10
COMPARE_RUNS = func_slow_view func_slow_flat func_fast_view func_fast_flat shift_slow_view shift_slow_flat \
    shift_fast_view shift_fast_flat func_slow_flat_all func_slow_flat_clock func_fast_flat_all func_fast_flat_clock

# One reading as one shell command, $(1) run name (mode_corner_reading[_plain]), $(2) table, $(3) tile views
define pin_session
run=$(1); set -- $$(echo $$run | tr _ ' '); mode=$$1; corner=$$2; reading=$$3; plain=$$4; \
process=$$( [ $$corner = slow ] && echo WC || echo BC ); \
spef_tile=$$( [ $$corner = slow ] && echo "$(FLAT_TILE_SPEF_slow)" || echo "$(FLAT_TILE_SPEF_fast)" ); \
spef_top=$$( [ $$corner = slow ] && echo "$(FLAT_TOP_SPEF_slow)" || echo "$(FLAT_TOP_SPEF_fast)" ); \
libs=$$( [ $$corner = slow ] && echo "$(call flat_libs,WC)" || echo "$(call flat_libs,BC)" ); \
view=$$( [ $$reading = view ] && echo FLAT_TILE_VIEW=$(3)/ecc_tile_$$corner.lib || true ); \
mkdir -p $(COMPARE_BUILD)/$$run; \
env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(COMPARE_BUILD)/$$run FLAT_LIBS="$$libs" FLAT_SDC=constraints/ecc_quadrant_$$mode.sdc \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$$spef_tile FLAT_TOP_SPEF=$$spef_top \
    FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) PIN_PLAIN_TILES=$$plain \
    $$view PIN_TABLE=$(2) \
    $(PNR) -threads $(COMPARE_THREADS) -exit flow/pin_timing.tcl > $(basename $(2)).log 2>&1 \
    || { tail -5 $(basename $(2)).log; echo "views-compare: FAIL the $$run reading"; exit 1; }
endef

# The comparison's arguments for a folder of tables, $(1) folder, $(2) tile views
compare_arguments = $(foreach session,func_slow func_fast shift_slow shift_fast,--view $(session) \
    $(1)/$(session)_view.tsv $(1)/$(session)_flat.tsv) $(foreach session,func_slow func_fast,--plain $(session) \
    $(1)/$(session)_flat_all.tsv $(1)/$(session)_flat_clock.tsv) --liberty slow $(2)/ecc_tile_slow.lib \
    --liberty fast $(2)/ecc_tile_fast.lib --judge func $(COMPARE_LIMITS)

views-compare:
	rm -rf $(COMPARE_BUILD) && mkdir -p $(COMPARE_BUILD)
	@echo "views-compare: $(words $(COMPARE_RUNS)) readings of $(FLAT_TOP_NETLIST) with $(COMPARE_TILE_VIEWS)"
	@set -e; running=0; for run in $(COMPARE_RUNS); do \
	    ( $(call pin_session,$$run,$(COMPARE_BUILD)/$$run.tsv,$(COMPARE_TILE_VIEWS)) ) & \
	    running=$$((running + 1)); if [ $$running -eq 4 ]; then wait -n || exit 1; running=$$((running - 1)); fi; \
	done; while [ $$running -gt 0 ]; do wait -n || exit 1; running=$$((running - 1)); done
	python3 -B flow/compare_views.py $(call compare_arguments,$(COMPARE_BUILD),$(COMPARE_TILE_VIEWS)) \
	    | tee $(COMPARE_BUILD)/compare.txt; test $${PIPESTATUS[0]} -eq 0

# Show that the comparison fails on a view with one hold arc's derate taken out, on a pin that is not its
# class's worst, and on a view whose hold arcs on that pin hold no edge as fast as the layout delivers
COMPARE_BAD_PIN = host_wr_data[100]
COMPARE_BAD = $(COMPARE_BUILD)/bad

views-compare-bad:
	test -f $(COMPARE_BUILD)/compare.txt || { echo "views-compare-bad: run views-compare first"; exit 1; }
	rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)/plain $(COMPARE_BAD)/narrow
	@echo "views-compare-bad: $(COMPARE_BAD_PIN) must pass hold at FF in the good comparison and not be its class's worst"
	! grep -v "^compare_views:" $(COMPARE_BUILD)/compare.txt | grep -F "/$(COMPARE_BAD_PIN) "
	python3 -B flow/compare_views.py $(call compare_arguments,$(COMPARE_BUILD),$(COMPARE_TILE_VIEWS)) \
	    --show "$(COMPARE_BAD_PIN)" > $(COMPARE_BAD)/good.txt || true
	grep -F "compare_views: pass func_fast hold " $(COMPARE_BAD)/good.txt | grep -qF "/$(COMPARE_BAD_PIN) "
	! grep -F "compare_views: FAIL func_fast hold " $(COMPARE_BAD)/good.txt | grep -F "/$(COMPARE_BAD_PIN) "
	cp $(COMPARE_TILE_VIEWS)/ecc_tile_slow.lib $(COMPARE_BAD)/plain/
	python3 -B flow/view_arcs.py swap $(COMPARE_TILE_VIEWS)/ecc_tile_fast.lib $(COMPARE_TILE_VIEWS)/writer/ecc_tile_fast.lib \
	    "$(COMPARE_BAD_PIN)" hold $(COMPARE_BAD)/plain/ecc_tile_fast.lib
	cp $(COMPARE_BUILD)/*.tsv $(COMPARE_BAD)/plain/
	@$(call pin_session,func_fast_view,$(COMPARE_BAD)/plain/func_fast_view.tsv,$(COMPARE_BAD)/plain)
	python3 -B flow/compare_views.py $(call compare_arguments,$(COMPARE_BAD)/plain,$(COMPARE_BAD)/plain) \
	    --show "$(COMPARE_BAD_PIN)" > $(COMPARE_BAD)/plain.txt; test $$? -eq 1
	grep -F "compare_views: FAIL func_fast hold " $(COMPARE_BAD)/plain.txt | grep -F "/$(COMPARE_BAD_PIN) "
	@echo "views-compare-bad: the plain hold arc of $(COMPARE_BAD_PIN) failed"
	cp $(COMPARE_TILE_VIEWS)/ecc_tile_slow.lib $(COMPARE_BAD)/narrow/
	python3 -B flow/view_arcs.py narrow $(COMPARE_TILE_VIEWS)/ecc_tile_fast.lib "$(COMPARE_BAD_PIN)" hold 40 \
	    $(COMPARE_BAD)/narrow/ecc_tile_fast.lib
	python3 -B flow/compare_views.py $(call compare_arguments,$(COMPARE_BUILD),$(COMPARE_BAD)/narrow) --examples 100000 \
	    > $(COMPARE_BAD)/narrow.txt; test $$? -eq 1
	grep -F "transition tile[" $(COMPARE_BAD)/narrow.txt | grep -F "/$(COMPARE_BAD_PIN) " | grep -q "faster than 40.0 ps"
	@echo "views-compare-bad: the layout's edge faster than $(COMPARE_BAD_PIN)'s hold arcs failed"

.PHONY: views-compare views-compare-bad

# Compare the quadrant's hand-off views with flat timing at its ports, in the integrator's context
# (constraints/ecc_quadrant_context.sdc), with the context wrapper around the view
MODEL_BUILD ?= build/views_model_compare
MODEL_VIEWS ?= build/views/ecc_quadrant
MODEL_RUNS = func_slow_view func_slow_flat func_fast_view func_fast_flat

# One reading as one shell command, $(1) run name (mode_corner_reading), $(2) table
define model_session
run=$(1); set -- $$(echo $$run | tr _ ' '); mode=$$1; corner=$$2; reading=$$3; \
spef_tile=$$( [ $$corner = slow ] && echo "$(FLAT_TILE_SPEF_slow)" || echo "$(FLAT_TILE_SPEF_fast)" ); \
spef_top=$$( [ $$corner = slow ] && echo "$(FLAT_TOP_SPEF_slow)" || echo "$(FLAT_TOP_SPEF_fast)" ); \
libs=$$( [ $$corner = slow ] && echo "$(call flat_libs,WC)" || echo "$(call flat_libs,BC)" ); \
view=$$( [ $$reading = view ] && echo "MODEL_VIEW=$(MODEL_VIEWS)/ecc_quadrant_$$corner.lib MODEL_WRAPPER=$(MODEL_BUILD)/wrapper.v" || true ); \
mkdir -p $(MODEL_BUILD)/$$run; \
env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(MODEL_BUILD)/$$run FLAT_LIBS="$$libs" FLAT_SDC=constraints/ecc_quadrant_context.sdc \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$$spef_tile FLAT_TOP_SPEF=$$spef_top \
    FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) $$view PIN_TABLE=$(2) \
    $(PNR) -threads $(COMPARE_THREADS) -exit flow/model_timing.tcl > $(basename $(2)).log 2>&1 \
    || { tail -5 $(basename $(2)).log; echo "views-model-compare: FAIL the $$run reading"; exit 1; }
endef

views-model-compare: $(MODEL_VIEWS)/ecc_quadrant_slow.lib $(MODEL_VIEWS)/ecc_quadrant_fast.lib
	rm -rf $(MODEL_BUILD) && mkdir -p $(MODEL_BUILD)
	python3 -B flow/context_wrapper.py $(FLAT_TOP_NETLIST) ecc_quadrant $(MODEL_BUILD)/wrapper.v
	@echo "views-model-compare: $(words $(MODEL_RUNS)) readings of $(FLAT_TOP_NETLIST) with $(MODEL_VIEWS)"
	@set -e; for run in $(MODEL_RUNS); do ( $(call model_session,$$run,$(MODEL_BUILD)/$$run.tsv) ) & done; \
	    for run in $(MODEL_RUNS); do wait -n || exit 1; done
	python3 -B flow/compare_views.py --level quadrant $(foreach session,func_slow func_fast,--view $(session) \
	    $(MODEL_BUILD)/$(session)_view.tsv $(MODEL_BUILD)/$(session)_flat.tsv) --liberty slow $(MODEL_VIEWS)/ecc_quadrant_slow.lib \
	    --liberty fast $(MODEL_VIEWS)/ecc_quadrant_fast.lib --judge func $(COMPARE_LIMITS) | tee $(MODEL_BUILD)/compare.txt; \
	    test $${PIPESTATUS[0]} -eq 0

.PHONY: views-model-compare
