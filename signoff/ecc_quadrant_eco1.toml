# Release 1.3: the first ECO on release 1.2's routed quadrant. The sources are release 1.2's with the
# patches in eco/ applied (make eco-sources), the synthesis result is the patched RTL synthesized as
# release 1.2's top was, and the layout is release 1.2's routed quadrant with the patch's cones
# copied in (make eco).
include = ["signoff/ecc_quadrant_eco1.limits.toml", "signoff/ecc_quadrant_bumps.toml"]
design = "signoff/designs/ecc_quadrant_eco1.json"

# The top's timing audits took over an hour each in shift mode at SS
patience = 6

[vars]
tile = "build/tile_flow/views"
work = "build/eco1"
start = "build/quad_flow"

[files]
synth = "$work/synth/ecc_quadrant.v"
def = "$work/flow/results/asap7/ecc_quadrant/base/6_final.def"
gds = "$work/flow/results/asap7/ecc_quadrant/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecc_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecc_quadrant_shift.sdc"]

# Scan ports in functional mode, half the period on each side
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.455]

# In shift mode the functional ports keep their functional budgets against scan_clk
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# The hardened tile, placed eight times
[[macro]]
name = "ecc_tile"
lef = "$tile/ecc_tile.lef"
gds = "$tile/ecc_tile.gds"
lib = { slow = "$tile/ecc_tile_slow.lib", typical = "$tile/ecc_tile_typical.lib", fast = "$tile/ecc_tile_fast.lib" }
report = "build/signoff/ecc_tile.full/report.json"

# The quadrant's reset enters asynchronously and passes the two-flop synchronizer before it reaches any other register
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized to mclk by ecc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "asynchronous reset pin, synchronized to scan_clk by ecc_sync, whose flip-flops stay off the chains"

# Scan flip-flops, chains and lock-up latches are put in by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the top's flip-flops for scan flip-flops and stitches its segment of each chain between the last lock-up latch and scan_out; the RTL chains the tiles through the lock-up latches only"

# Lock-up latches on the chains
[[allow]]
what = "latch"
names = ["lockup*"]
reason = "each chain leaves a tile through a latch that opens while the clock is low, so shift hold does not rest on the skew between the tiles' and the top's clock trees"

# Static drop under the virus workload, fed at the bumps. Their feed points, power.sources, are
# written from the routed DEF into signoff/ecc_quadrant_bumps.toml by make quadrant-bumps.
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Release 1.1: hold at FF at least +5 ps in both modes, and less power under the workload than
# release 1.0's 135.83 mW
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 135.82

# The ECO against release 1.2's routed quadrant, which make checks against its committed sums first
[frozen]
start = "$start/ecc_quadrant_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["tile[*].u_csr.first_fail_overflow$_SDFFE_PP0P_", "_21582_", "_21583_", "_21703_", "_21704_", "_21832_", "_21833_", "_21958_", "_21959_", "_22079_", "_22080_", "_22081_", "_22185_", "_22186_", "_22316_", "_22317_", "_22440_", "_22441_"]
reason = "The eight first_fail_overflow flip-flops are the new sinks of the clock tree, one on a leaf of each tile's bank. The 17 removed gates are the old read-select gates of csr_rsp_data[2], which the new cones replace and which nothing reads any more. No start cell is moved or resized."

# Release 1.3: the ECO adds at most twice the patch's own cells (127 in the cones of the changed registers,
# make eco) and moves no start cell
[[goal]]
figure = "cells_added"
max = 254

[[goal]]
figure = "cells_moved"
max = 0
