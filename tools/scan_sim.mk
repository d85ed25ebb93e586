# Scan shift simulation of the routed netlists

FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
SCAN_SIM ?= build/scan_sim
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TILE_NETLIST ?= build/tile_flow/results/asap7/ecc_tile/base/6_final.v
SCAN_TILE_CHAINS ?= build/tile_flow/results/asap7/ecc_tile/base/scan_chains.tsv
SCAN_QUADRANT_NETLIST ?= build/quad_flow/results/asap7/ecc_quadrant/base/6_final.v
SCAN_QUADRANT_CHAINS ?= build/quad_flow/results/asap7/ecc_quadrant/base/scan_chains.tsv
SCAN_SOURCES = tests/scan/netlist.py tests/scan/expect_chains.py tests/scan/check_shift.py tests/scan/scan_tb.sv \
    tools/scan_sim.mk

# Expect, simulate and check one level in its own folder
# $(1) folder, $(2) top module, $(3) netlists, $(4) order table of the top, $(5) further
# expect_chains.py arguments, $(6) further plusargs of the bench
define scan_shift
mkdir -p $(1) && rm -f $(1)/trace.txt $(1)/sim.status || exit 1; \
python3 tests/scan/expect_chains.py $(addprefix --netlist ,$(3)) --top $(2) --chains $(4) $(5) \
    --models $(SCAN_MODELS) --out $(1) || exit 1; \
echo "scan shift: simulating $(2), log $(1)/sim.log"; \
{ $(POPPY) sim -nospecify --timescale 1ns/1ps --top scan_tb --threads $(SCAN_THREADS) \
    --build-threads $(SCAN_THREADS) --cache $(1)/cache --seed $(SCAN_SEED) -I $(1) \
    tests/scan/scan_tb.sv $(1)/variants.v -f $(1)/models.f $(3) \
    +trace=$(1)/trace.txt +seed=$(SCAN_SEED) +capture=1 $(6) 2>&1; echo $$? > $(1)/sim.status; } \
    | tee $(1)/sim.log | grep --line-buffered "^scan bench"; \
test "$$(cat $(1)/sim.status)" = 0 || { tail -n 20 $(1)/sim.log; echo "scan shift: FAIL simulation of $(2)"; exit 1; }; \
python3 tests/scan/check_shift.py --expect $(1)/expect.tsv --issues $(1)/issues.txt \
    --trace $(1)/trace.txt --top $(2) --report $(1)/report.txt
endef

# Record the content of each level's inputs, and touch the record only when it changes
$(SCAN_SIM)/%/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(SCAN_SOURCES) $(SCAN_INPUTS_$*) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

SCAN_INPUTS_tile = $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS)
SCAN_INPUTS_quadrant = $(SCAN_INPUTS_tile) $(SCAN_QUADRANT_NETLIST) $(SCAN_QUADRANT_CHAINS)

$(SCAN_SIM)/tile/pass: $(SCAN_SIM)/tile/inputs.sha256
	rm -f $@
	$(call scan_shift,$(@D),ecc_tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_CHAINS))
	$(call scan_shift,$(@D)/reset_toggle,ecc_tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_CHAINS),,+reset_toggle=1)
	touch $@

$(SCAN_SIM)/quadrant/pass: $(SCAN_SIM)/quadrant/inputs.sha256
	rm -f $@
	$(call scan_shift,$(@D),ecc_quadrant,$(SCAN_QUADRANT_NETLIST) $(SCAN_TILE_NETLIST),$(SCAN_QUADRANT_CHAINS),\
	    --block ecc_tile=$(SCAN_TILE_CHAINS))
	touch $@

# The tile runs a second time with its reset input toggling during the shift
scan-shift-tile: $(SCAN_SIM)/tile/pass
	cat $(SCAN_SIM)/tile/report.txt
	tail -n 1 $(SCAN_SIM)/tile/reset_toggle/report.txt

scan-shift-quadrant: $(SCAN_SIM)/quadrant/pass
	cat $(SCAN_SIM)/quadrant/report.txt

# Swap the scan inputs of two flip-flops of one chain in a copy of the tile, which shortens the
# chain by their distance and closes the rest into a ring, and show that the check fails on it
SCAN_BAD_CHAIN ?= 3
SCAN_BAD_POSITIONS ?= 100 400

scan-shift-bad: $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS)
	mkdir -p $(SCAN_SIM)/bad
	python3 tests/scan/break_chain.py --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
	    --chain $(SCAN_BAD_CHAIN) --positions $(SCAN_BAD_POSITIONS) --out $(SCAN_SIM)/bad/ecc_tile.v
	( $(call scan_shift,$(SCAN_SIM)/bad/run,ecc_tile,$(SCAN_SIM)/bad/ecc_tile.v,$(SCAN_TILE_CHAINS)) ) \
	    > $(SCAN_SIM)/bad/check.log 2>&1; \
	    status=$$?; grep "^scan \(check\|expect\)" $(SCAN_SIM)/bad/check.log | tail -n 12; \
	    test $$status -ne 0 || { echo "scan shift: FAIL the broken chain passed"; exit 1; }
	grep "chain $(SCAN_BAD_CHAIN): FAIL measured length" $(SCAN_SIM)/bad/check.log
	grep -q "scan shift ecc_tile: FAIL" $(SCAN_SIM)/bad/check.log
	@echo "scan shift: the broken chain $(SCAN_BAD_CHAIN) fails as it must"

.PHONY: FORCE scan-shift-tile scan-shift-quadrant scan-shift-bad
