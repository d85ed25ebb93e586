# Hand-off views of both levels

PNR ?= /usr/local/bin/laypnr
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift

# With VIEWS_REMAKE_LAYOUT=0 the views read the routed layouts and the tile's views as they stand,
# and make neither checks nor remakes them
VIEWS_REMAKE_LAYOUT ?= 1
views_layout = $(if $(filter 1,$(VIEWS_REMAKE_LAYOUT)),$(1))

# Run one layout session with its log under the logs folder, and stop on a failed session
# $(1) settings, $(2) script, $(3) log
define views_session
mkdir -p $(dir $(3))
$(1) $(PNR) -threads $(VIEWS_THREADS) -exit $(2) > $(3) 2>&1 \
    || { tail -5 $(3); echo "views: FAIL $(2), log in $(3)"; exit 1; }
grep "^write_" $(3)
endef

# Netlist, parasitics and constraints of one level
# $(1) top module
define views_level
VIEWS_DIR_$(1) = $$(VIEWS_OUT)/$(1)

$$(VIEWS_DIR_$(1))/$(1).v: $$(call views_layout,$$(RESULTS_$(1))/6_final.gds)
	mkdir -p $$(@D)
	cp $$(RESULTS_$(1))/6_final.v $$@

# ASAP7 has one set of extraction rules, so the extraction is the same at every corner, and the
# flow's own SPEF of the routed layout stands for each corner unchanged
$$(VIEWS_DIR_$(1))/$(1)_%.spef: $$(call views_layout,$$(RESULTS_$(1))/6_final.gds)
	mkdir -p $$(@D)
	cp $$(RESULTS_$(1))/6_final.spef $$@

# Write each mode's constraints at each corner, budgets resolved against the reference register's
# arrival at that corner
$$(VIEWS_DIR_$(1))/$(1)_%.sdc: $$(call views_layout,$$(RESULTS_$(1))/6_final.gds) \
    $$(foreach mode,$$(VIEWS_MODES),constraints/$(1)_$$(mode).sdc) flow/write_view_sdc.tcl flow/libraries.tcl
	$$(call views_session,VIEW_DB=$$(RESULTS_$(1))/6_final.odb \
	    VIEW_SDC=constraints/$(1)_$$(word 1,$$(subst _, ,$$*)).sdc VIEW_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    VIEW_MACRO_LIBS="$$(MACRO_LIBS_$(1))" VIEW_OUT=$$@,flow/write_view_sdc.tcl,$$(VIEWS_OUT)/logs/$(1)_$$*_sdc.log)

VIEWS_FILES_$(1) = $$(VIEWS_DIR_$(1))/$(1).v $$(foreach corner,$$(VIEWS_CORNERS),$$(VIEWS_DIR_$(1))/$(1)_$$(corner).spef \
    $$(foreach mode,$$(VIEWS_MODES),$$(VIEWS_DIR_$(1))/$(1)_$$(mode)_$$(corner).sdc))
endef

$(eval $(call views_level,ecc_tile))
$(eval $(call views_level,ecc_quadrant))

# Take the tile's abstract, timing views and GDS from its own views
VIEWS_TILE_COPIES = $(addprefix $(VIEWS_DIR_ecc_tile)/ecc_tile,.lef .gds $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

$(VIEWS_TILE_COPIES): $(VIEWS_DIR_ecc_tile)/%: $(call views_layout,$(TILE_VIEWS)/%)
	mkdir -p $(@D)
	cp $(TILE_VIEWS)/$* $@

# Write the quadrant's abstract, and one timing view a corner each in a session of its own
$(VIEWS_DIR_ecc_quadrant)/ecc_quadrant.lef: $(call views_layout,$(RESULTS_ecc_quadrant)/6_final.gds) \
    flow/write_quadrant_views.tcl flow/libraries.tcl
	$(call views_session,VIEW_DB=$(RESULTS_ecc_quadrant)/6_final.odb VIEW_CORNER=typical \
	    VIEW_MACRO_LIBS="$(MACRO_LIBS_ecc_quadrant)" VIEW_LEF=$@,flow/write_quadrant_views.tcl,$(VIEWS_OUT)/logs/ecc_quadrant_lef.log)

# The writer's view of each corner, then the view with its check tables measured again with the quadrant's
# derates, with the tiles as their views; both on sign-off's extraction of the corner
SIGNOFF_PARASITICS_ecc_quadrant ?= build/signoff/ecc_quadrant.full/parasitics
QUADRANT_FUNCTIONAL_SDC = constraints/ecc_quadrant_func.sdc
QUADRANT_VIEWS_SDC = constraints/ecc_quadrant_views.sdc

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR_ecc_quadrant)/writer/ecc_quadrant_$(corner).lib): \
    $(VIEWS_DIR_ecc_quadrant)/writer/ecc_quadrant_%.lib: $(call views_layout,$(RESULTS_ecc_quadrant)/6_final.gds \
    $(TILE_VIEWS)/ecc_tile_%.lib $(addprefix $(SIGNOFF_PARASITICS_ecc_quadrant)/,SS.spef TT.spef FF.spef)) \
    constraints/ecc_quadrant_views.sdc flow/write_quadrant_views.tcl flow/libraries.tcl
	mkdir -p $(@D)
	$(call views_session,VIEW_DB=$(RESULTS_ecc_quadrant)/6_final.odb VIEW_CORNER=$* VIEW_SDC=constraints/ecc_quadrant_views.sdc \
	    VIEW_MACRO_LIBS="$(MACRO_LIBS_ecc_quadrant)" VIEW_SPEF=$(call signoff_spef,ecc_quadrant,$*) VIEW_LIB=$@,\
	    flow/write_quadrant_views.tcl,$(VIEWS_OUT)/logs/ecc_quadrant_$*_lib.log)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR_ecc_quadrant)/ecc_quadrant_$(corner).lib): \
    $(VIEWS_DIR_ecc_quadrant)/ecc_quadrant_%.lib: $(VIEWS_DIR_ecc_quadrant)/writer/ecc_quadrant_%.lib \
    constraints/ecc_quadrant_func.sdc flow/view_checks.tcl flow/view_arcs.py
	$(call derated_view,ecc_quadrant,$*,$<,$@,$(RESULTS_ecc_quadrant)/6_final.odb,$(QUADRANT_FUNCTIONAL_SDC),$(QUADRANT_VIEWS_SDC),$(MACRO_LIBS_ecc_quadrant),$(call signoff_spef,ecc_quadrant,$*))

$(VIEWS_DIR_ecc_quadrant)/ecc_quadrant.gds: $(call views_layout,$(RESULTS_ecc_quadrant)/6_final.gds)
	mkdir -p $(@D)
	cp $(RESULTS_ecc_quadrant)/6_final.gds $@

VIEWS_FILES = $(VIEWS_TILE_COPIES) $(VIEWS_FILES_ecc_tile) $(VIEWS_FILES_ecc_quadrant) \
    $(addprefix $(VIEWS_DIR_ecc_quadrant)/ecc_quadrant,.lef .gds $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_OUT)"

# Compare the writer's views of the quadrant with its own timing on a sample of host, PHY and scan ports
# Their delay arcs ship as they are. Their check tables are measured again with the derates and compared
# with flat timing by make views-model-compare.
VIEWS_CHECK = $(VIEWS_OUT)/check
VIEWS_CHECK_CORNERS ?= slow typical fast
VIEWS_CHECK_PORTS ?= host_cmd_valid[0] host_wr_data[1000] host_rd_ready[7] phy_rd_cw[1000] scan_in[3] \
    host_rd_data[0] host_cmd_ready[5] phy_wr_cw[500] phy_cmd[100] scan_out[3]
VIEWS_CHECK_TOLERANCE = --tolerance-ps 3 --tolerance-percent 2

# Time the sampled ports of the routed quadrant at one corner, as one shell command
# $(1) corner, $(2) table
define views_ports
PORT_DB=$(RESULTS_ecc_quadrant)/6_final.odb PORT_CORNER=$(1) PORT_SDC=constraints/ecc_quadrant_views.sdc \
    PORT_SPEF=$(SIGNOFF_PARASITICS_ecc_quadrant)/$$(case $(1) in slow) echo SS;; typical) echo TT;; *) echo FF;; esac).spef \
    PORT_MACRO_LIBS="$(MACRO_LIBS_ecc_quadrant)" PORT_LIST="$(VIEWS_CHECK_PORTS)" PORT_OUT=$(2) \
    $(PNR) -threads $(VIEWS_THREADS) -exit flow/port_timing.tcl > $(basename $(2)).log 2>&1 \
    && grep "^port_timing" $(basename $(2)).log \
    || { tail -5 $(basename $(2)).log; echo "views-check: FAIL port timing at $(1)"; exit 1; }
endef

# Compare every corner, then fail on any
views-check: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_DIR_ecc_quadrant)/writer/ecc_quadrant_$(corner).lib)
	mkdir -p $(VIEWS_CHECK)
	rm -f $(VIEWS_CHECK)/ports_* $(VIEWS_CHECK)/check_*
	@failed=""; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	    echo "views-check: ecc_quadrant at the $$corner corner"; \
	    $(call views_ports,$$corner,$(VIEWS_CHECK)/ports_$$corner.tsv); \
	    python3 -B flow/check_liberty.py --liberty $(VIEWS_DIR_ecc_quadrant)/writer/ecc_quadrant_$$corner.lib \
	        --timing $(VIEWS_CHECK)/ports_$$corner.tsv --cell ecc_quadrant --clock-pin mclk $(VIEWS_CHECK_TOLERANCE) \
	        | tee $(VIEWS_CHECK)/check_$$corner.txt; \
	    test $${PIPESTATUS[0]} -eq 0 || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed" || { echo "views-check: FAIL at$$failed"; exit 1; }; \
	echo "views-check: pass at $(VIEWS_CHECK_CORNERS)"

# Show that the comparison fails on a view with one setup arc 20 ps off
VIEWS_BAD_PORT = phy_rd_cw[1000]

views-check-bad: $(VIEWS_DIR_ecc_quadrant)/writer/ecc_quadrant_slow.lib
	mkdir -p $(VIEWS_CHECK)/bad
	$(call views_ports,slow,$(VIEWS_CHECK)/bad/ports_slow.tsv)
	awk -v pin='pin("$(VIEWS_BAD_PORT)") {' ' \
	    index($$0, pin) { state = 1 } \
	    state == 1 && /timing_type : setup_rising;/ { state = 2 } \
	    state == 2 && /values\("/ { match($$0, /-?[0-9.]+/); \
	        $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 20) substr($$0, RSTART + RLENGTH); state = 3 } \
	    { print }' $< > $(VIEWS_CHECK)/bad/ecc_quadrant_slow.lib
	test "$$(diff $< $(VIEWS_CHECK)/bad/ecc_quadrant_slow.lib | grep -c '^>')" = 1
	@echo "views-check-bad: the setup arc of $(VIEWS_BAD_PORT) moved by 20 ps must fail"
	python3 -B flow/check_liberty.py --liberty $(VIEWS_CHECK)/bad/ecc_quadrant_slow.lib \
	    --timing $(VIEWS_CHECK)/bad/ports_slow.tsv --cell ecc_quadrant --clock-pin mclk $(VIEWS_CHECK_TOLERANCE) \
	    | tee $(VIEWS_CHECK)/bad/check_slow.txt; test $${PIPESTATUS[0]} -eq 1
	grep -qF "check_liberty: FAIL $(VIEWS_BAD_PORT) setup rise: model" $(VIEWS_CHECK)/bad/check_slow.txt
	grep -q "check_liberty: FAIL 1 of 40 checks" $(VIEWS_CHECK)/bad/check_slow.txt
	@echo "views-check-bad: the changed arc failed, and no other"

# Compare each constraints view with its source at a sample of ports, as sign-off times them
# The layout tool times an output delay with a reference pin from the pin's early arrival in setup
# and its late one in hold, with a pessimism credit, where sign-off's timer takes the late and the
# early arrival. OpenROAD therefore times both sides here, reading the layouts as DEF.
VIEWS_SDC_CHECK = $(VIEWS_OUT)/sdc_check
VIEWS_SDC_TOLERANCE = --tolerance-ps 1
VIEWS_SDC_LEFS_ecc_quadrant = $(TILE_VIEWS)/ecc_tile.lef
VIEWS_SDC_LEFS_ecc_tile =
VIEWS_SDC_PORTS_ecc_quadrant = host_cmd_valid[0] host_wr_data[1000] host_rd_ready[7] phy_rd_cw[1000] scan_in[3] \
    host_rd_data[0] host_cmd_ready[5] phy_wr_cw[500] phy_cmd[100] scan_out[3]
VIEWS_SDC_PORTS_ecc_tile = host_cmd_valid host_wr_data[100] host_rd_ready phy_rd_cw[100] csr_rsp_data[3] scan_in[0] \
    host_rd_data[0] host_cmd_ready phy_wr_cw[50] csr_req_data[3] scan_out[0]

# The tile's shift mode is left out. With the test enable of its clock gates held high, sign-off's
# timer passes only the falling edge of scan_clk through them and counts just the few registers that
# no gate drives into the mean, where the layout tool counts all, so the references lie 2 to 3 ps apart.
VIEWS_SDC_CASES ?= $(foreach corner,slow fast,ecc_quadrant_func_$(corner) ecc_quadrant_shift_$(corner) ecc_tile_func_$(corner))

# Time the sampled ports of a level with one constraints file, as one shell command
# $(1) level, $(2) corner, $(3) constraints, $(4) table
define views_slack
SLACK_CORNER=$(2) SLACK_MACRO_LIBS="$(MACRO_LIBS_$(1))" SLACK_MACRO_LEFS="$(VIEWS_SDC_LEFS_$(1))" \
    SLACK_DEF=$(RESULTS_$(1))/6_final.def SLACK_SPEF=$(RESULTS_$(1))/6_final.spef SLACK_SDC=$(3) \
    SLACK_PORTS="$(VIEWS_SDC_PORTS_$(1))" SLACK_OUT=$(4).part \
    openroad -no_splash -no_init -threads 1 -exit flow/port_slack.tcl > $(basename $(4)).log 2>&1 \
    && mv $(4).part $(4) && grep "^port_slack: .* ports in" $(basename $(4)).log \
    || { tail -5 $(basename $(4)).log; rm -f $(4).part; echo "views-sdc-check: FAIL port slack with $(3)"; exit 1; }
endef

# Port slack of one level with its source constraints and with its views
# $(1) top module
define views_sdc_level
$$(VIEWS_SDC_CHECK)/$(1)_%_source.tsv: $$(call views_layout,$$(RESULTS_$(1))/6_final.gds) \
    $$(foreach mode,$$(VIEWS_MODES),constraints/$(1)_$$(mode).sdc) flow/port_slack.tcl flow/libraries.tcl
	mkdir -p $$(@D)
	$$(call views_slack,$(1),$$(word 2,$$(subst _, ,$$*)),constraints/$(1)_$$(word 1,$$(subst _, ,$$*)).sdc,$$@)

$$(VIEWS_SDC_CHECK)/$(1)_%_view.tsv: $$(VIEWS_DIR_$(1))/$(1)_%.sdc flow/port_slack.tcl flow/libraries.tcl
	mkdir -p $$(@D)
	$$(call views_slack,$(1),$$(word 2,$$(subst _, ,$$*)),$$<,$$@)
endef

$(eval $(call views_sdc_level,ecc_tile))
$(eval $(call views_sdc_level,ecc_quadrant))

# Compare every case, then fail on any
views-sdc-check: $(foreach case,$(VIEWS_SDC_CASES),$(VIEWS_SDC_CHECK)/$(case)_source.tsv $(VIEWS_SDC_CHECK)/$(case)_view.tsv)
	@failed=""; \
	for case in $(VIEWS_SDC_CASES); do \
	    python3 -B flow/check_port_slack.py --source $(VIEWS_SDC_CHECK)/$${case}_source.tsv \
	        --view $(VIEWS_SDC_CHECK)/$${case}_view.tsv $(VIEWS_SDC_TOLERANCE) --label $$case \
	        | tee $(VIEWS_SDC_CHECK)/$${case}_check.txt; \
	    test $${PIPESTATUS[0]} -eq 0 || failed="$$failed $$case"; \
	done; \
	test -z "$$failed" || { echo "views-sdc-check: FAIL at$$failed"; exit 1; }; \
	echo "views-sdc-check: pass, $(words $(VIEWS_SDC_CASES)) cases"

# Show that the comparison fails on a view whose host inputs have 2 ps more setup budget
VIEWS_SDC_BAD = $(VIEWS_SDC_CHECK)/bad

views-sdc-check-bad: $(VIEWS_SDC_CHECK)/ecc_quadrant_func_slow_source.tsv $(VIEWS_DIR_ecc_quadrant)/ecc_quadrant_func_slow.sdc
	mkdir -p $(VIEWS_SDC_BAD)
	awk '$$1 == "set_input_delay" && $$4 == "-max" && $$6 == "$$host_inputs" { $$5 = sprintf("%.2f", $$5 - 2) } { print }' \
	    $(VIEWS_DIR_ecc_quadrant)/ecc_quadrant_func_slow.sdc > $(VIEWS_SDC_BAD)/ecc_quadrant_func_slow.sdc
	test "$$(diff $(VIEWS_DIR_ecc_quadrant)/ecc_quadrant_func_slow.sdc $(VIEWS_SDC_BAD)/ecc_quadrant_func_slow.sdc | grep -c '^>')" = 1
	$(call views_slack,ecc_quadrant,slow,$(VIEWS_SDC_BAD)/ecc_quadrant_func_slow.sdc,$(VIEWS_SDC_BAD)/ecc_quadrant_func_slow_view.tsv)
	@echo "views-sdc-check-bad: the host inputs' setup must read 2 ps looser and fail"
	python3 -B flow/check_port_slack.py --source $(VIEWS_SDC_CHECK)/ecc_quadrant_func_slow_source.tsv \
	    --view $(VIEWS_SDC_BAD)/ecc_quadrant_func_slow_view.tsv $(VIEWS_SDC_TOLERANCE) --label ecc_quadrant_func_slow \
	    | tee $(VIEWS_SDC_BAD)/check.txt; test $${PIPESTATUS[0]} -eq 1
	grep -qF "check_port_slack: FAIL host_wr_data[1000] setup" $(VIEWS_SDC_BAD)/check.txt
	grep -q "check_port_slack: FAIL ecc_quadrant_func_slow 3 of 20 checks" $(VIEWS_SDC_BAD)/check.txt
	@echo "views-sdc-check-bad: the three host inputs' setup failed, and no other check"

.PHONY: views views-check views-check-bad views-sdc-check views-sdc-check-bad
