# Synthesis and layout tools

FLOW_HOME ?= /opt/orfs/flow
SYNTH ?= gatesyn
PNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

# Commands of the four tools, for make prerequisites
# The equivalence proof calls its checker by name in equiv_tile.sh, so the name is given here too.
TOOL_COMMANDS = $(SYNTH) $(PNR) $(SIM) $(POPPY) eqcheck

# Jobs of a sign-off run; its results do not depend on them
SIGNOFF_JOBS ?= 8

# Work folders and sources by level
WORK_ecc_tile ?= build/tile_flow
LAYOUT_INPUTS_ecc_tile = flow/port_buffers.tcl
CTS_INPUTS_ecc_tile = flow/clock_port_buffer.tcl
RTL_ecc_tile = $(shell python3 -c 'import json; print(" ".join(json.load(open("signoff/designs/ecc_tile.json"))["files"]))')

# Time one stage's database at the slow and the fast corner
# $(1) level, $(2) stage, $(3) database
define stage_timing
for corner in slow fast; do \
    LAYOUT_DB=$(3) LAYOUT_SDC=constraints/$(1)_func.sdc LAYOUT_STAGE=$(2) LAYOUT_CORNER=$$corner \
        LAYOUT_MACRO_LIBS="$(MACRO_LIBS_$(1))" $(PNR) -exit flow/report_timing.tcl > $(WORK_$(1))/$(1)_$(2)_$$corner.txt || exit 1; \
done; \
grep -E "^(report_timing|cells|threshold|worst|tns|mean)" $(WORK_$(1))/$(1)_$(2)_slow.txt $(WORK_$(1))/$(1)_$(2)_fast.txt
endef

# Measure the check tables of a writer's view with the level's derates and write the view with them
# $(1) level, $(2) corner, $(3) writer's view, $(4) view, $(5) database, $(6) functional constraints,
# $(7) the writer's constraints, $(8) macro views, $(9) extraction (none: the layout tool's own)
define derated_view
python3 -B flow/view_arcs.py points $(3) $(basename $(3))_points.txt
VIEW_DB=$(5) VIEW_CORNER=$(2) VIEW_FUNCTIONAL_SDC=$(6) VIEW_SDC=$(7) VIEW_MACRO_LIBS="$(8)" VIEW_SPEF=$(9) \
    CHECK_POINTS=$(basename $(3))_points.txt CHECK_OUT=$(basename $(3))_checks.tsv \
    $(PNR) -threads $(VIEW_CHECK_THREADS) -exit flow/view_checks.tcl > $(basename $(3))_checks.log 2>&1 \
    || { tail -5 $(basename $(3))_checks.log; echo "views: FAIL check tables of $(1) at $(2)"; exit 1; }
grep "^view_checks: .* values in" $(basename $(3))_checks.log
python3 -B flow/view_arcs.py write $(3) $(basename $(3))_checks.tsv $(4)
endef
VIEW_CHECK_THREADS ?= 4

# Sign-off's extraction of a level at a corner, $(1) level, $(2) slow, typical or fast
SIGNOFF_PARASITICS_ecc_tile ?= build/signoff/ecc_tile.full/parasitics
signoff_spef = $(SIGNOFF_PARASITICS_$(1))/$(word 2,$(subst :, ,$(filter $(2):%,slow:SS typical:TT fast:FF))).spef

# Synthesis, layout and views of one level
# $(1) short name for targets, $(2) top module
define level_rules
$(1)-synth: $$(WORK_$(2))/synth/$(2).v

# Record the content of each stage's inputs, and touch the record only when it changes
$$(WORK_$(2))/synth/inputs.sha256: FORCE
	mkdir -p $$(@D)
	sha256sum $$(RTL_$(2)) constraints/$(2)_func.sdc tools/synth.tcl > $$@.new
	$$(if $$(SYNTH_ARGS_$(2))$$(SYNTH_ENV_$(2)),echo "$$(SYNTH_ARGS_$(2)) $$(SYNTH_ENV_$(2))" >> $$@.new)
	cmp -s $$@.new $$@ || mv $$@.new $$@
	rm -f $$@.new

# The placement record takes config.mk only up to its clock tree heading, and each later stage
# records its own part of config.mk and its hooks, so that a changed setting restarts the flow at
# its own stage
$$(WORK_$(2))/layout.sha256: $$(WORK_$(2))/synth/$(2).v FORCE
	mkdir -p $$(@D)
	{ sha256sum $$(WORK_$(2))/synth/$(2).v constraints/$(2)_func.sdc constraints/$(2)_shift.sdc \
	    flow/$(2)/*.tcl flow/scan_*.tcl; \
	  sed '/^# Clock tree$$$$/,$$$$d' flow/$(2)/config.mk | sha256sum; \
	  for file in $$(LAYOUT_INPUTS_$(2)); do sha256sum $$$$file || exit 1; done; } > $$@.new
	cmp -s $$@.new $$@ || mv $$@.new $$@
	rm -f $$@.new

$$(WORK_$(2))/cts.sha256: FORCE
	{ sha256sum flow/clock_wires.tcl flow/repair_after_tree.tcl flow/hold_repair.tcl $$(CTS_INPUTS_$(2)); \
	  sed -n '/^# Clock tree$$$$/,/^# Global route$$$$/p' flow/$(2)/config.mk | sha256sum; } > $$@.new
	cmp -s $$@.new $$@ || mv $$@.new $$@
	rm -f $$@.new

$$(WORK_$(2))/grt.sha256: FORCE
	{ $$(if $$(GRT_INPUTS_$(2)),sha256sum $$(GRT_INPUTS_$(2));) \
	  sed -n '/^# Global route$$$$/,/^# Detailed route$$$$/p' flow/$(2)/config.mk | sha256sum; } > $$@.new
	cmp -s $$@.new $$@ || mv $$@.new $$@
	rm -f $$@.new

$$(WORK_$(2))/route.sha256: FORCE
	sed -n '/^# Detailed route$$$$/,$$$$p' flow/$(2)/config.mk | sha256sum > $$@.new
	cmp -s $$@.new $$@ || mv $$@.new $$@
	rm -f $$@.new

$$(WORK_$(2))/synth/$(2).v: $$(WORK_$(2))/synth/inputs.sha256
	$$(SYNTH_ENV_$(2)) $(SYNTH) tools/synth.tcl $(2) constraints/$(2)_func.sdc $$(WORK_$(2))/synth $$(SYNTH_ARGS_$(2)) $$(RTL_$(2))

# A new netlist or layout script clears the flow's own results, since make is told below never to
# remake them
$$(WORK_$(2))/results/asap7/$(2)/base/1_2_yosys.v: $$(WORK_$(2))/layout.sha256
	mkdir -p $$(@D)
	rm -f $$(@D)/[1-6]_*
	cp constraints/$(2)_func.sdc $$(@D)/1_2_yosys.sdc
	cp $$(WORK_$(2))/synth/$(2).v $$@

RESULTS_$(2) = $$(WORK_$(2))/results/asap7/$(2)/base
FLOW_$(2) = $$(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(CURDIR)/flow/$(2)/config.mk \
	WORK_HOME=$$(CURDIR)/$$(WORK_$(2)) \
	OPENROAD_EXE=$(PNR) \
	SYNTH_NETLIST_FILES=$$(CURDIR)/$$(WORK_$(2))/synth/$(2).v \
	$$(FLOW_ARGS_$(2)) \
	-o $$(CURDIR)/$$(RESULTS_$(2))/1_2_yosys.v \
	-o $$(CURDIR)/$$(RESULTS_$(2))/1_2_yosys.sdc

$(1)-place: $$(WORK_$(2))/results/asap7/$(2)/base/1_2_yosys.v
	$$(FLOW_$(2)) place

$$(RESULTS_$(2))/3_place.odb: $$(RESULTS_$(2))/1_2_yosys.v
	$$(FLOW_$(2)) place

# Each later stage clears its own results and those after it when its record changes, and the flow
# then restarts there from the saved database of the stage before
$(1)-cts: $$(RESULTS_$(2))/4_cts.odb

$$(RESULTS_$(2))/4_cts.odb: $$(RESULTS_$(2))/3_place.odb $$(WORK_$(2))/cts.sha256
	rm -f $$(@D)/[456]_* $$(@D)/route.guide
	$$(FLOW_$(2)) cts

$(1)-grt: $$(RESULTS_$(2))/5_1_grt.odb

$$(RESULTS_$(2))/5_1_grt.odb: $$(RESULTS_$(2))/4_cts.odb $$(WORK_$(2))/grt.sha256
	rm -f $$(@D)/[56]_* $$(@D)/route.guide
	$$(FLOW_$(2)) grt

$(1)-route: $$(RESULTS_$(2))/5_route.odb

$$(RESULTS_$(2))/5_route.odb: $$(RESULTS_$(2))/5_1_grt.odb $$(WORK_$(2))/route.sha256
	rm -f $$(@D)/5_2_* $$(@D)/5_3_* $$(@D)/5_route.* $$(@D)/6_*
	$$(FLOW_$(2)) route

$(1)-final: $$(WORK_$(2))/$(2)_final.def

$$(RESULTS_$(2))/6_final.gds: $$(RESULTS_$(2))/5_route.odb
	rm -f $$(@D)/6_*
	$$(FLOW_$(2)) finish

# Keep the keep-out's obstructions in the DEF that checks and sign-off read; the flow's own final
# DEF drops them
$$(WORK_$(2))/$(2)_final.def: $$(RESULTS_$(2))/6_final.gds
	LAYOUT_DB=$$(RESULTS_$(2))/6_final.odb LAYOUT_DEF=$$@ $(PNR) -exit flow/export_def.tcl

$$(WORK_$(2))/$(2)_cts.def: $$(RESULTS_$(2))/4_cts.odb
	LAYOUT_DB=$$< LAYOUT_DEF=$$@ $(PNR) -exit flow/export_def.tcl

# Time a stage at both corners, one corner a session
$(1)-cts-report: $$(RESULTS_$(2))/4_cts.odb
	$$(call stage_timing,$(2),cts,$$<)

$(1)-grt-report: $$(RESULTS_$(2))/5_1_grt.odb
	$$(call stage_timing,$(2),grt,$$<)

$(1)-final-report: $$(RESULTS_$(2))/6_final.gds
	$$(call stage_timing,$(2),route,$$(RESULTS_$(2))/6_final.odb)

# Hold the layout after the tree and after routing to the floorplan and scan targets
$(1)-cts-check: $$(WORK_$(2))/$(2)_cts.def
	python3 flow/check_plan.py --def $$< --chains $$(RESULTS_$(2))/scan_chains.tsv --config flow/$(2)/config.mk

$(1)-final-check: $$(WORK_$(2))/$(2)_final.def
	python3 flow/check_plan.py --def $$< --chains $$(RESULTS_$(2))/scan_chains.tsv --config flow/$(2)/config.mk

$(1)-final-image: $$(WORK_$(2))/$(2)_final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$< LAYOUT_IMAGE=runs/$(2)_route.png \
	    $(OPENROAD) -no_splash -exit flow/route_image.tcl

# Write the abstract, one timing view a corner each in a session of its own, and the GDS
VIEWS_$(2) = $$(WORK_$(2))/views

$(1)-views: $$(addprefix $$(VIEWS_$(2))/$(2),.lef _slow.lib _typical.lib _fast.lib .gds)

# The writer's own view of each corner, then the view with its check tables measured again with the
# level's derates (flow/view_checks.tcl, flow/view_arcs.py)
# Both are timed on sign-off's extraction of the corner, which flat timing reads too.
$$(foreach corner,slow typical fast,$$(VIEWS_$(2))/writer/$(2)_$$(corner).lib): \
    $$(VIEWS_$(2))/writer/$(2)_%.lib: $$(RESULTS_$(2))/6_final.gds constraints/$(2)_views.sdc flow/write_views.tcl flow/libraries.tcl \
    $$(addprefix $$(SIGNOFF_PARASITICS_$(2))/,SS.spef TT.spef FF.spef)
	mkdir -p $$(@D)
	VIEW_DB=$$(RESULTS_$(2))/6_final.odb VIEW_SDC=constraints/$(2)_views.sdc VIEW_CORNER=$$* VIEW_LIB=$$@ \
	    VIEW_SPEF=$$(call signoff_spef,$(2),$$*) $(PNR) -exit flow/write_views.tcl > $$(@D)/$(2)_$$*.log

$$(foreach corner,slow typical fast,$$(VIEWS_$(2))/$(2)_$$(corner).lib): \
    $$(VIEWS_$(2))/$(2)_%.lib: $$(VIEWS_$(2))/writer/$(2)_%.lib constraints/$(2)_func.sdc flow/view_checks.tcl flow/view_arcs.py
	$$(call derated_view,$(2),$$*,$$<,$$@,$$(RESULTS_$(2))/6_final.odb,constraints/$(2)_func.sdc,constraints/$(2)_views.sdc,,$$(call signoff_spef,$(2),$$*))

$$(VIEWS_$(2))/$(2).lef: $$(RESULTS_$(2))/6_final.gds flow/write_views.tcl flow/libraries.tcl
	mkdir -p $$(@D)
	VIEW_DB=$$(RESULTS_$(2))/6_final.odb VIEW_CORNER=typical VIEW_LEF=$$@ \
	    $(PNR) -exit flow/write_views.tcl > $$(@D)/$(2)_lef.log

$$(VIEWS_$(2))/$(2).gds: $$(RESULTS_$(2))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# Sign off the routed tile: slack and electrical alone between layouts, then the whole run
# SIGNOFF_FLAGS=--record renews the tile's rows of runs/signoff.csv.
$(1)-slack: $$(WORK_$(2))/$(2)_final.def
	signoff run signoff/$(2).toml --only slack,electrical --out build/signoff/$(2).slack -j $(SIGNOFF_JOBS)

$(1)-signoff: $$(WORK_$(2))/$(2)_final.def
	signoff run signoff/$(2).toml --out build/signoff/$(2).full -j $(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)

$(1)-place-def: $$(WORK_$(2))/$(2)_place.def

$$(WORK_$(2))/$(2)_place.def: $$(WORK_$(2))/results/asap7/$(2)/base/3_place.odb
	LAYOUT_DB=$$< LAYOUT_DEF=$$@ $(PNR) -exit flow/export_def.tcl

$(1)-place-report: $$(WORK_$(2))/results/asap7/$(2)/base/3_place.odb
	LAYOUT_DB=$$< LAYOUT_SDC=constraints/$(2)_func.sdc $(PNR) -exit flow/report_place.tcl \
	    > $$(WORK_$(2))/$(2)_place_timing.txt
	grep -E "^(cells|threshold|wns|tns|worst)" $$(WORK_$(2))/$(2)_place_timing.txt

$(1)-place-check: $$(WORK_$(2))/$(2)_place.def
	python3 flow/check_plan.py --def $$(WORK_$(2))/$(2)_place.def \
	    --chains $$(WORK_$(2))/results/asap7/$(2)/base/scan_chains.tsv --config flow/$(2)/config.mk \
	    $$(if $$(PLACE_BAND_$(2)),--band $$(PLACE_BAND_$(2)))

$(1)-place-image: $$(WORK_$(2))/$(2)_place.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$(WORK_$(2))/$(2)_place.def LAYOUT_IMAGE=runs/$(2)_place.png \
	    $(OPENROAD) -no_splash -exit flow/layout_image.tcl

$(1)-early: $$(WORK_$(2))/$(2)_place.def
	signoff run signoff/$(2).toml --early $$(WORK_$(2))/$(2)_place.def --out $$(WORK_$(2))/signoff_early
endef

$(eval $(call level_rules,tile,ecc_tile))

.PHONY: FORCE tile-synth tile-place tile-place-def tile-place-report tile-place-check tile-place-image tile-early \
    tile-cts tile-grt tile-route tile-final tile-cts-report tile-grt-report tile-final-report tile-cts-check \
    tile-final-check tile-final-image tile-views tile-slack tile-signoff

# Gate the placed tile: every endpoint constrained, every constraint matched, legal cells, supplies
tile-place-gate: $(WORK_ecc_tile)/results/asap7/ecc_tile/base/3_place.odb
	for mode in func shift; do \
	    LAYOUT_DB=$< LAYOUT_SDC=constraints/ecc_tile_$$mode.sdc $(PNR) -exit flow/check_place.tcl || exit 1; \
	done

# Show that the gate fails on constraints that match nothing
tile-place-gate-bad: $(WORK_ecc_tile)/results/asap7/ecc_tile/base/3_place.odb
	! LAYOUT_DB=$< LAYOUT_SDC=tests/cases/check_place/unmatched.sdc $(PNR) -exit flow/check_place.tcl \
	    > $(WORK_ecc_tile)/place_gate_bad.log 2>&1
	grep -q "FAIL.*host_command_valid' not found" $(WORK_ecc_tile)/place_gate_bad.log
	grep -q "FAIL.*check_setup reports" $(WORK_ecc_tile)/place_gate_bad.log

.PHONY: tile-place-gate tile-place-gate-bad

# Prove the placed tile equal to its RTL
tile-equiv: $(WORK_ecc_tile)/results/asap7/ecc_tile/base/3_place.odb
	tools/equiv_tile.sh

.PHONY: tile-equiv

# Show that the proof fails on a placed netlist with one gate changed
tile-equiv-bad: $(WORK_ecc_tile)/results/asap7/ecc_tile/base/3_place.odb
	! EQUIV_BREAK=1 tools/equiv_tile.sh > $(WORK_ecc_tile)/equiv_bad.log 2>&1
	grep -q "equiv: FAIL synth_placed" $(WORK_ecc_tile)/equiv_bad.log
	grep -q "Verdict: NOT-EQUIVALENT" $(WORK_ecc_tile)/equiv_bad.log

.PHONY: tile-equiv-bad
