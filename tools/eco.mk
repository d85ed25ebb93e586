# Release 1.3's ECO on release 1.2's routed quadrant

ECO_RESULTS = $(ECO_WORK)/flow/results/asap7/ecc_quadrant/base
ECO_SUMS = eco/release_1_2.sha256
ECO_START_FILES = $(WORK_ecc_quadrant)/ecc_quadrant_final.def $(WORK_ecc_tile)/ecc_tile_final.def \
    $(addprefix $(TILE_VIEWS)/ecc_tile,.lef _slow.lib _typical.lib _fast.lib) \
    $(QUADRANT_SYNTH)/ecc_quadrant.v $(QUADRANT_RESULTS)/scan_chains.tsv
RTL_eco1 = $(shell python3 -c 'import json; print(" ".join(json.load(open("signoff/designs/ecc_quadrant_eco1.json"))["files"]))')
ECO_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) \
    $(TILE_VIEWS)/ecc_tile.lef

# Write the sums of release 1.2's outputs that the ECO starts from or reads (run once, on the release's
# own rebuild, and commit the file)
eco-start-sums: $(ECO_START_FILES)
	sha256sum $(ECO_START_FILES) > $(ECO_SUMS)

# Stop unless the rebuilt release 1.2 equals the committed sums
$(ECO_WORK)/start.ok: $(ECO_START_FILES) $(ECO_SUMS) flow/check_start.py
	mkdir -p $(@D)
	rm -f $@
	python3 flow/check_start.py $(ECO_SUMS)
	touch $@

eco-start-check: $(ECO_WORK)/start.ok

# Show that the check stops on a quadrant DEF with one changed line
ECO_START_BAD = $(ECO_WORK)/start_bad
eco-start-check-bad: $(ECO_START_FILES)
	rm -rf $(ECO_START_BAD) && mkdir -p $(ECO_START_BAD)
	for file in $(ECO_START_FILES); do mkdir -p $(ECO_START_BAD)/$$(dirname $$file) && ln -s $(CURDIR)/$$file $(ECO_START_BAD)/$$file; done
	rm $(ECO_START_BAD)/$(WORK_ecc_quadrant)/ecc_quadrant_final.def
	sed '0,/^DESIGN ecc_quadrant ;/s//DESIGN ecc_quadrant ; # changed/' $(WORK_ecc_quadrant)/ecc_quadrant_final.def \
	    > $(ECO_START_BAD)/$(WORK_ecc_quadrant)/ecc_quadrant_final.def
	python3 flow/check_start.py $(ECO_SUMS) --root $(ECO_START_BAD) > $(ECO_START_BAD)/check.txt; \
	    status=$$?; cat $(ECO_START_BAD)/check.txt; test $$status -eq 1
	grep -q "^check_start: DIFFERS $(WORK_ecc_quadrant)/ecc_quadrant_final.def" $(ECO_START_BAD)/check.txt
	grep -q "^check_start: FAIL 1 of 8 files differ" $(ECO_START_BAD)/check.txt
	@echo "eco: the start check stopped on the changed DEF"

# Synthesize the patched top as release 1.2's top was
$(ECO_WORK)/synth/inputs.sha256: $(ECO_SRC)/applied FORCE
	mkdir -p $(@D)
	sha256sum $(RTL_eco1) constraints/ecc_quadrant_func.sdc tools/synth.tcl > $@.new
	echo "$(SYNTH_ARGS_ecc_quadrant) $(SYNTH_ENV_ecc_quadrant)" >> $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(ECO_WORK)/synth/ecc_quadrant.v: $(ECO_WORK)/synth/inputs.sha256
	$(SYNTH_ENV_ecc_quadrant) $(SYNTH) tools/synth.tcl ecc_quadrant constraints/ecc_quadrant_func.sdc $(ECO_WORK)/synth \
	    $(SYNTH_ARGS_ecc_quadrant) $(RTL_eco1) > $(ECO_WORK)/synth/synth.log 2>&1 \
	    || { tail -5 $(ECO_WORK)/synth/synth.log; echo "eco: FAIL synthesis of the patched top"; exit 1; }
	grep "^cells\|^registers" $(ECO_WORK)/synth/results.txt

eco-synth: $(ECO_WORK)/synth/ecc_quadrant.v

# Find the registers whose next state changed by proving the frozen netlist against the patched one
# register by register; the proof must fail, and its report names them. The checker runs in the real
# folder with its inputs one folder below, and the tiles are boxes from their slow view.
ECO_COMPARE = $(ECO_WORK)/compare
ECO_LIBRARIES = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
    SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))

$(ECO_COMPARE)/report.json: $(QUADRANT_SYNTH)/ecc_quadrant.v $(ECO_WORK)/synth/ecc_quadrant.v $(ECO_WORK)/start.ok
	rm -rf $(ECO_COMPARE) && mkdir -p $(ECO_COMPARE)/in
	cp $(QUADRANT_SYNTH)/ecc_quadrant.v $(ECO_COMPARE)/in/frozen.v
	cp $(ECO_WORK)/synth/ecc_quadrant.v $(ECO_COMPARE)/in/patched.v
	{ echo "input_paths: ['in/frozen.v', 'in/patched.v']"; \
	  echo "verilog_design1_top: 'ecc_quadrant'"; echo "verilog_design2_top: 'ecc_quadrant'"; \
	  echo "liberty_files: ['$(abspath $(TILE_VIEWS))/ecc_tile_slow.lib', $(foreach lib,$(ECO_LIBRARIES),'$(lib)',) ]" | sed 's/, ]/]/'; \
	  echo "registers: paired"; echo "clock: ['mclk', 'scan_clk']"; echo "control_rule: off"; \
	  echo "threads: 8"; echo "budget_wall_s: 900"; echo "report_json: report.json"; } > $(ECO_COMPARE)/job.yaml
	cd $$(realpath $(ECO_COMPARE)) && { eqcheck --config job.yaml > compare.log 2>&1; echo $$? > status; }
	test "$$(cat $(ECO_COMPARE)/status)" = 1 || { tail -3 $(ECO_COMPARE)/compare.log; \
	    echo "eco: FAIL the equivalence checker gave exit $$(cat $(ECO_COMPARE)/status), not 1 (not equivalent)"; exit 1; }
	grep "diagnosis: points that differ\|registers without partner\|Verdict" $(ECO_COMPARE)/compare.log | cut -c1-240

# Take the changed registers' cones from the patched netlist
$(ECO_WORK)/cones/patch.tsv: $(ECO_COMPARE)/report.json flow/eco_cones.py
	python3 -B flow/eco_cones.py --old $(QUADRANT_SYNTH)/ecc_quadrant.v --new $(ECO_WORK)/synth/ecc_quadrant.v \
	    --top ecc_quadrant --report $< --lef $(ECO_LEFS) --out $(@D)

# Copy the cones into the routed quadrant, place, clock, stitch and route them, one session
$(ECO_WORK)/layout/eco.odb: $(ECO_WORK)/cones/patch.tsv flow/eco_edit.tcl flow/libraries.tcl $(ECO_WORK)/start.ok
	mkdir -p $(@D)
	ECO_START_DB=$(QUADRANT_RESULTS)/6_final.odb ECO_PATCH=$< ECO_DIR=$(@D) ECO_REPORT=$(@D)/edit.tsv \
	    ECO_NETS=$(@D)/nets.txt ECO_CHAINS_IN=$(QUADRANT_RESULTS)/scan_chains.tsv ECO_CHAINS_OUT=$(@D)/scan_chains.tsv \
	    ECO_MACRO_LIBS="$(MACRO_LIBS_ecc_quadrant)" ECO_SDC=constraints/ecc_quadrant_func.sdc \
	    ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_DB=$@ \
	    $(PNR) -threads $(QUADRANT_CORES) -exit flow/eco_edit.tcl > $(@D)/eco.log 2>&1 \
	    || { tail -5 $(@D)/eco.log; echo "eco: FAIL flow/eco_edit.tcl, log in $(@D)/eco.log"; exit 1; }
	grep "^eco_edit:\|DRT-0199" $(@D)/eco.log | tail -n 14
	grep "DRT-0199" $(@D)/eco.log | tail -n 1 | grep -q "violations = 0\.$$" \
	    || { echo "eco: FAIL the route left violations, in $(@D)/route_drc.rpt"; exit 1; }

# Write the database, DEF, netlist, extraction, chain table and GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_WORK)/layout/eco.odb flow/eco_finish.tcl
	ECO_DB=$< ECO_RESULTS=$(ECO_RESULTS) $(PNR) -threads $(QUADRANT_CORES) -exit flow/eco_finish.tcl \
	    > $(ECO_WORK)/layout/finish.log 2>&1 || { tail -5 $(ECO_WORK)/layout/finish.log; echo "eco: FAIL flow/eco_finish.tcl"; exit 1; }
	grep "^eco_finish:" $(ECO_WORK)/layout/finish.log
	cp $(ECO_WORK)/layout/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv
	cp constraints/ecc_quadrant_func.sdc $(ECO_RESULTS)/6_final.sdc
	mkdir -p $(ECO_WORK)/flow/logs/asap7/ecc_quadrant/base
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ecc_quadrant/config.mk \
	    WORK_HOME=$(CURDIR)/$(ECO_WORK)/flow TILE_VIEWS=$(abspath $(TILE_VIEWS)) do-gds > $(ECO_WORK)/layout/gds.log 2>&1 \
	    || { tail -5 $(ECO_WORK)/layout/gds.log; echo "eco: FAIL GDS merge"; exit 1; }
	ls -l $@

eco: $(ECO_RESULTS)/6_final.gds

# Sign off the ECO: slack, electrical and frozen between tries, then the whole run
eco-slack: $(ECO_RESULTS)/6_final.gds
	signoff run signoff/ecc_quadrant_eco1.toml --only frozen,slack,electrical --out build/signoff/ecc_quadrant_eco1.slack -j $(SIGNOFF_JOBS)

eco-signoff: $(ECO_RESULTS)/6_final.gds eco-sources
	signoff run signoff/ecc_quadrant_eco1.toml --out build/signoff/ecc_quadrant_eco1.full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: eco-start-sums eco-start-check eco-start-check-bad eco-synth eco eco-slack eco-signoff

# Read the new flip-flops' hops and data inputs on the ECO's sign-off extraction, each mode and corner in a
# session of its own, and tabulate them with both clocks' latency
ECO_TIMING = $(ECO_WORK)/timing
ECO_TIMING_RUNS = shift_fast shift_slow func_fast func_slow

eco-timing:
	mkdir -p $(ECO_TIMING)
	for run in $(ECO_TIMING_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; process=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	    ECO_CORNER=$$corner ECO_MACRO_LIBS="$(MACRO_LIBS_ecc_quadrant)" ECO_DB=$(ECO_RESULTS)/6_final.odb \
	        ECO_SDC=constraints/ecc_quadrant_$$mode.sdc ECO_SPEF=$(ECO_SIGNOFF)/parasitics/$$process.spef \
	        ECO_CHAINS=$(ECO_RESULTS)/scan_chains.tsv $(PNR) -threads 4 -exit flow/eco_timing.tcl \
	        > $(ECO_TIMING)/$$run.log 2>&1 || { tail -5 $(ECO_TIMING)/$$run.log; echo "eco: FAIL timing $$run"; exit 1; }; \
	done
	python3 flow/eco_timing_summary.py $(addprefix $(ECO_TIMING)/,$(addsuffix .log,$(ECO_TIMING_RUNS))) \
	    | tee $(ECO_TIMING)/summary.tsv; test $${PIPESTATUS[0]} -eq 0

.PHONY: eco-timing
