# ECC quadrant

export DESIGN_NAME = ecc_quadrant
export DESIGN_NICKNAME = ecc_quadrant
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
QUADRANT_FLOW := $(PROJECT_DIR)/flow/ecc_quadrant

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Tile views
TILE_VIEWS ?= $(PROJECT_DIR)/build/tile_flow/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/ecc_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/ecc_tile_slow.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/ecc_tile.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ecc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ecc_tile_fast.lib

# The platform bars every scan flip-flop and latch. SDFH stays for the scan swap. Clock inverters stay out
# of data paths, where repair would use them as repeaters.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL* CKINVDC*

# Sources and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ecc_pkg.sv \
	$(filter-out %/ecc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_BLACKBOXES = ecc_tile
export SDC_FILE = $(PROJECT_DIR)/constraints/ecc_quadrant_func.sdc

# Floorplan
export TILE_CHANNEL = 10.0
export SOUTH_STRIP = 7.02
export NORTH_STRIP = 7.02
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(QUADRANT_FLOW)/floorplan.tcl
export SCAN_EXCLUDE = *u_sync.* lockup*

# Size the die from the tile's abstract, with 4 um beyond the end tiles
TILE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null)
export DIE_AREA := $(shell echo $(TILE_SIZE) | awk '{ printf "0 0 %.3f %.3f", \
	8 * $$1 + 7 * $(TILE_CHANNEL) + 8.0, $$2 + $(SOUTH_STRIP) + $(NORTH_STRIP) }')
export CORE_AREA := $(shell echo $(DIE_AREA) | awk '{ printf "1.08 1.08 %.3f %.3f", $$3 - 1.08, $$4 - 1.08 }')

# Power grid
export PDN_TCL = $(QUADRANT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(QUADRANT_FLOW)/bumps.tcl

# Placement
# The placement hook makes the port buffers and fences them with their strips. The flow's own
# timing-driven step would remove them again, so it is off and the placer gets the option itself.
export DONT_BUFFER_PORTS = 1

# The clock ports' buffers and every cell of the clock trunk
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
export PRE_GLOBAL_PLACE_TCL = $(QUADRANT_FLOW)/place.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(QUADRANT_FLOW)/scan_stitch.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The trunk script builds a balanced tree of fixed buffers along the north strip, from the clock mux to a
# tap above each tile's clk pin, with repeaters at most a segment apart. Each tap drives its tile's clk pin,
# a bank root for the top's registers of that tile, and a root for the lock-up latches after the tile. The
# tree builder makes only the trees below those roots, and the balance step then delays each bank until
# its registers' mean arrival meets the tile's registers, from the tile's own insertion in its timing view.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export CLOCK_TRUNK_SEGMENT = 185
export CLOCK_TRUNK_LAYERS = M6-M7
export CTS_ARGS = -repair_clock_nets -max_skew 30 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -clk_nets {clock_bank_0_out clock_bank_1_out clock_bank_2_out clock_bank_3_out clock_bank_4_out \
    clock_bank_5_out clock_bank_6_out clock_bank_7_out clock_latch_0_out clock_latch_1_out clock_latch_2_out \
    clock_latch_3_out clock_latch_4_out clock_latch_5_out clock_latch_6_out clock_latch_7_out}
export CLOCK_BANK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_BANK_DELAY_STEP = 20

# The banks aim at the tiles' registers themselves. With the banks 11 ps later (run t7), flat timing lost
# 12.7 ps of setup on the host inputs at SS and 3.3 ps of hold at FF, since the top's hold repair pads to
# its own margin against the tile's views whatever the offset.
export CLOCK_BANK_OFFSET = 0

# Lock-up latches more than this far from the leaf buffer that drives them (um, along x plus along y) move
# to a nearer leaf of their root (run 18): at 144 and 159 um a BUFx12f leaf reached them at 66.7 ps of
# slew at TT in run 17, and at 112 um and less every latch stayed under 60 ps.
export CLOCK_LATCH_REACH = 100

# Timing repair behind the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_balance.tcl
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/ecc_quadrant_func.sdc
# Setup and hold are repaired mode by mode (flow/repair_after_tree.tcl)
export REPAIR_MODES = each

# The registers sit about 600 ps down the tree at SS, and 5% derates early and late then take about 60 ps
# from hold at every port register, whose budget counts from the mean arrival with no minimum delay. The
# delay cells, which the platform bars, pad those paths in fewer cells than buffers. They are freed
# around each hold repair alone (flow/hold_repair.tcl), so that no setup or design repair picks them.
# The cap on hold buffers is raised, since the first repair stopped at the default 20% with 4,826 ends
# still short.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export HOLD_BUFFER_PERCENT = 60

# Shift mode clocks the same registers from scan_clk, whose way through the clock mux differs, and the
# flow times only the functional mode. Its hold is repaired behind the functional repair.
export HOLD_MODE_SDCS = $(PROJECT_DIR)/constraints/ecc_quadrant_shift.sdc

# Hold margins of the two repairs (ps), from trial runs read by sign-off after routing (release 1.1)
# The repair behind the tree places most hold cells, in one pass with the largest delay cells, so it
# takes the margin that the PHY input registers need after routing: with 18 ps in func mode they read
# +11.7 ps at sign-off (run g2). Shift mode reads the port paths 1 to 3 ps worse, so its pass aims 3 ps
# lower and pads only what the functional pass left. The repair after global routing only mends
# misses (a margin just under 0), because at any margin of 0 or more the tool also pads every end that
# meets it narrowly, for coupling that sign-off does not time: 1,000 to 1,500 cells a pass in trials.
# Before routing the layout tool reads hold into the tiles better than sign-off reads it after routing
# (make quadrant-grt-hold: flow/grt_pin_hold.tcl after global routing against the routed view reading,
# flow/grt_hold_compare.py). On quadrant trial t4 it read 10,534 of the tiles' 10,544 input pins and
# edges better, by up to 24.8 ps (scan_in[6] of tile 6), and on t5 by up to 22.3 ps. The functional pass
# after global routing therefore gives the tiles' clock pins TILE_HOLD_ALLOWANCE more hold uncertainty
# than the constraints: the 5 ps that sign-off is to keep plus the largest difference of any single pin
# and edge, 24.8 ps, rounded up. The constraints' own uncertainty at those pins cancels out of it, and
# make quadrant-grt-hold fails where a layout's largest difference needs more.
# Every repair that can pad a path into the tiles reads setup there with TILE_SETUP_GUARD more setup
# uncertainty (flow/hold_repair.tcl): 0 ps for the tiles' views, which read no input's setup better than
# flat timing (quadrant trials q1 and t4), 15 ps that flat setup is to keep, and 11 ps by which flat setup
# after routing came out under what the repairs left (host_cmd_valid into tile 3 read +12.5 ps flat under
# a 23 ps guard in q1).
export TREE_HOLD_MARGIN = 15
export FUNCTIONAL_HOLD_EXTRA = 3
export HOLD_SLACK_MARGIN = -0.001
export TILE_HOLD_ALLOWANCE = 30
export TILE_SETUP_GUARD = 26

# Global route
# The flow's own repair after global routing frees no delay cells and reads the functional mode only,
# so it is skipped, and the hook repairs slew, setup and then hold in every mode with the delay cells
# freed for the hold repair alone, as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/repair_after_grt.tcl
# Inputs that both modes hold constant, freed for a last design repair after global routing, since the
# timer gives a constant net no transition (flow/repair_after_grt.tcl)
export DESIGN_REPAIR_FREE_INPUTS = scan_en

# Detailed route
# No metal fill, as in the tiles, since the keep-outs must stay bare.
export PRE_FINAL_REPORT_TCL = $(QUADRANT_FLOW)/final_rc.tcl
