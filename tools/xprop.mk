# Reset X-propagation runs

FLOW_HOME ?= /opt/orfs/flow
SIM ?= poppy
XPROP_BUILD ?= build/xprop
XPROP_THREADS ?= 4
XPROP_SEED ?= 1
XPROP_TB = tests/xprop/ecc_reset_x_tb.sv

# Sources by level
XPROP_RTL_TILE = $(shell python3 -c 'import json; print(" ".join(json.load(open("signoff/designs/ecc_tile.json"))["files"]))')
XPROP_RTL_QUADRANT = $(shell python3 -c 'import json; print(" ".join(json.load(open("signoff/designs/ecc_quadrant.json"))["files"]))')
XPROP_TILE_SYNTH ?= build/tile_flow/synth/ecc_tile.v
XPROP_TILE_ROUTE ?= build/tile_flow/results/asap7/ecc_tile/base/6_final.v
XPROP_QUADRANT_SYNTH ?= build/quad_flow/synth/ecc_quadrant.v
XPROP_QUADRANT_ROUTE ?= build/quad_flow/results/asap7/ecc_quadrant/base/6_final.v

# The kit has Verilog models for its regular-threshold cells only. Synthesis also uses the low and
# super-low threshold cells, so those are simulated with the same models under their own names,
# renamed into the build folder at run time.
XPROP_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XPROP_CELLS = $(addprefix $(XPROP_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v) \
              $(XPROP_MODELS)/empty.v
XPROP_GATE_CELLS = $(XPROP_CELLS) $(XPROP_BUILD)/cells/asap7_L.v $(XPROP_BUILD)/cells/asap7_SL.v

$(XPROP_BUILD)/cells/asap7_%.v: $(XPROP_CELLS)
	mkdir -p $(@D)
	cat $^ | sed '/^primitive/,/^endprimitive/d' | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	grep -q '^module DFFHQNx1_ASAP7_75t_$* ' $@.new
	mv $@.new $@

# Run one level and require the testbench's own pass line
# $(1) run name, $(2) testbench top, $(3) design, $(4) sources, $(5) simulator options
define xprop_run
	@command -v $(SIM) > /dev/null || { echo "xprop: simulator $(SIM) not found" >&2; exit 1; }
	@for file in $(4) $(XPROP_TB); do \
	    test -f $$file || { echo "xprop: $(1): missing $$file" >&2; exit 1; }; \
	done
	mkdir -p $(XPROP_BUILD)
	@echo "xprop: $(1) started"
	@start=$$(date +%s); \
	rm -f $(XPROP_BUILD)/$(1).status; \
	{ $(SIM) sim --threads $(XPROP_THREADS) --seed $(XPROP_SEED) $(5) --top $(2) $(4) $(XPROP_TB) +level=$(1); \
	  echo $$? > $(XPROP_BUILD)/$(1).status; } 2>&1 | tee $(XPROP_BUILD)/$(1).log | grep --line-buffered -E '^(xprop|ERROR)'; \
	status=$$(cat $(XPROP_BUILD)/$(1).status); \
	echo "xprop: $(1) exit $$status in $$(( $$(date +%s) - start )) s" | tee -a $(XPROP_BUILD)/$(1).log; \
	test $$status -eq 0
	grep -q '^xprop PASS $(3) $(1):' $(XPROP_BUILD)/$(1).log
endef

.PHONY: xprop xprop-tile-rtl xprop-quadrant-rtl xprop-tile-synth xprop-tile-route xprop-quadrant-gate \
    xprop-quadrant-route xprop-bad

xprop: xprop-tile-rtl xprop-quadrant-rtl xprop-tile-synth xprop-tile-route xprop-quadrant-gate xprop-quadrant-route

xprop-tile-rtl:
	$(call xprop_run,tile-rtl,ecc_tile_reset_x_tb,ecc_tile,$(XPROP_RTL_TILE))

xprop-quadrant-rtl:
	$(call xprop_run,quadrant-rtl,ecc_quadrant_reset_x_tb,ecc_quadrant,$(XPROP_RTL_QUADRANT))

xprop-tile-synth: $(XPROP_GATE_CELLS)
	$(call xprop_run,tile-synth,ecc_tile_reset_x_tb,ecc_tile,$(XPROP_GATE_CELLS) $(XPROP_TILE_SYNTH),-nospecify)

# Scan insertion makes each scan_out bit the last flop of a chain, which has no reset, so it is
# counted with the payloads.
xprop-tile-route: $(XPROP_GATE_CELLS)
	$(call xprop_run,tile-route,ecc_tile_reset_x_tb,ecc_tile,$(XPROP_GATE_CELLS) $(XPROP_TILE_ROUTE),-nospecify -GSCAN_OUT_KNOWN=0)

# The top's netlist holds the tiles as black boxes and takes the routed tile
xprop-quadrant-gate: $(XPROP_GATE_CELLS)
	$(call xprop_run,quadrant-gate,ecc_quadrant_reset_x_tb,ecc_quadrant,$(XPROP_GATE_CELLS) $(XPROP_TILE_ROUTE) $(XPROP_QUADRANT_SYNTH),-nospecify -GSCAN_OUT_KNOWN=0)

xprop-quadrant-route: $(XPROP_GATE_CELLS)
	$(call xprop_run,quadrant-route,ecc_quadrant_reset_x_tb,ecc_quadrant,$(XPROP_GATE_CELLS) $(XPROP_TILE_ROUTE) $(XPROP_QUADRANT_ROUTE),-nospecify -GSCAN_OUT_KNOWN=0)

# Show that a valid register left out of reset fails both testbenches
XPROP_BAD_SOURCE = rtl/ecc_cmd_front.sv
XPROP_BAD_COPY = $(XPROP_BUILD)/bad/ecc_cmd_front.sv

# $(1) run name, $(2) testbench top, $(3) design, $(4) sources, $(5) an output that must be reported unknown
define xprop_bad_run
	@echo "xprop: $(1) started"
	@$(SIM) sim --threads $(XPROP_THREADS) --seed $(XPROP_SEED) --top $(2) \
	    $(patsubst $(XPROP_BAD_SOURCE),$(XPROP_BAD_COPY),$(4)) $(XPROP_TB) +level=$(1) \
	    > $(XPROP_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(xprop|ERROR)' $(XPROP_BUILD)/$(1).log; \
	echo "xprop: $(1) exit $$status, 1 expected"; \
	test $$status -eq 1
	grep -q '$(5) is x in cycle [0-9]* after reset' $(XPROP_BUILD)/$(1).log
	grep -q '^xprop FAIL $(3) $(1):' $(XPROP_BUILD)/$(1).log
	@echo "xprop: $(1) failed as expected"
endef

xprop-bad:
	@command -v $(SIM) > /dev/null || { echo "xprop: simulator $(SIM) not found" >&2; exit 1; }
	mkdir -p $(dir $(XPROP_BAD_COPY))
	sed "/checked_valid <= 1'b0;/d" $(XPROP_BAD_SOURCE) > $(XPROP_BAD_COPY)
	test $$(diff $(XPROP_BAD_SOURCE) $(XPROP_BAD_COPY) | grep -c '^<') -eq 1
	$(call xprop_bad_run,tile-bad-reset,ecc_tile_reset_x_tb,ecc_tile,$(XPROP_RTL_TILE),phy_cmd_valid)
	$(call xprop_bad_run,quadrant-bad-reset,ecc_quadrant_reset_x_tb,ecc_quadrant,$(XPROP_RTL_QUADRANT),phy_cmd_valid\[0\])
