# ECC tile layout settings

export DESIGN_NAME = ecc_tile
export PLATFORM = asap7
export SDC_FILE = constraints/ecc_tile_func.sdc
export NUM_CORES = 8

# Cells and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The platform bars every scan flip-flop. Only SDFH may stay, since the scan swap puts them in.
# Clock inverters are kept out of data paths, where repair would otherwise use them as repeaters
# and put them into the scan chains.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL* CKINVDC*

# Floorplan
# The core is sized from the placed cell area of the routed tile at RTL freeze (tile second pass), taps
# included and fill and decap left out. It gives a die of 170.64 by 114.48 um, and the placed tile is held
# to 51% to 53% of the core less the keep-out.
export TILE_PLACED_AREA = 8916.3
export PRE_FLOORPLAN_TCL = flow/ecc_tile/core_size.tcl
export FOOTPRINT_TCL = flow/ecc_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export PDN_TCL = flow/ecc_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
# After global placement scan_en gets its port buffer, and every port buffer moves to its pin
# (flow/port_buffers.tcl), so that each port's net is short enough for the timing views' single pin
# capacitance. The plan checks hold each port's first cell within PORT_BUFFER_REACH um of its pin.
export POST_GLOBAL_PLACE_TCL = flow/ecc_tile/global_place.tcl
export PORT_BUFFER_REACH = 5

# Clock tree
# The skew bound keeps the tree builder from skewing registers for timing, so that every port
# register stays near the mean arrival that the port budgets count from.
# Before the tree the clock wires are priced as M5 and the clk pin gets a buffer beside it
# (flow/clock_port_buffer.tcl), behind which the tree is built.
export PRE_CTS_TCL = flow/ecc_tile/before_tree.tcl
export CLOCK_PORT = clk
export CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair behind the tree
# The flow's own repair after the tree would time the ports against ideal clocks, so the hook
# re-reads the constraints first and repairs there instead.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/repair_after_tree.tcl
export FUNCTIONAL_SDC = constraints/ecc_tile_func.sdc
# A margin of 20 ps, meant to cover hold inside the tile in the quadrant's flat timing, took 8,184
# hold buffers and put the tile over its utilization target, so it stays at 10 ps.
export HOLD_SLACK_MARGIN = 10
# host_cmd bits 38 and 39 (the opcode) reach the command registers straight from their input buffers, and
# the channel's closed flag through four gates. In tile run 16 the hold repair padded both on the port's own
# net, ahead of the input buffer, with three BUFx4 (124 ps at SS), and that padding also lay on the path
# into front.closed, which flat timing read at +4.5 ps of setup (release 1.1). These nets, and
# host_rd_ready's, are kept out of the repairs, so that padding goes behind the input buffer onto the
# short branches alone (flow/hold_repair.tcl).
export PAD_AFTER_FORK_PORTS = host_cmd[38] host_cmd[39] host_rd_ready

# Global route
# The stock settings route the tile without overflow, and its repair uses the hold margin above.

# Detailed route
# The stock settings fill every row with the platform's filler and decap cells. No metal fill is
# added, because the platform's DRC deck has no density rule and the keep-out must stay bare.
