Static IR drop under the virus workload
=======================================

This record reads the per-rail IR maps of each release's sign-off. The drops come from the
sign-off command's ``ir`` check and the maps from ``flow/ir_map.py`` on its voltage files
(``make tile-reports quadrant-reports``, ``make eco-reports``). The limit is 3% per rail at 1.2
times the power of the virus workload, so 2.5% at the workload's own power, shared as 0.5% for the
tile and 2.0% for the quadrant (specification, Power).

The current figures are in the last section, Virus window: both levels take their power from the
``+test=workload`` run between ``virus_start_ns`` and ``virus_end_ns``, and the committed maps are
those, drawn as SVG by ``flow/ir_map.py`` at c7809d1 from the release run of 930b305, whose drops
equal w1's (``runs/plain_python_release.rst``). Each map file in ``runs/`` holds only its latest
drawing, so an earlier section that names one names the file, not that run's picture. In every earlier section the top's power was taken in that window but the tile's over the
whole workload run (fill, full-rate stretch, virus and masked-write stretch), at 13.84 to 13.91 mW
against 16.57 mW in the window, so those tile drops, the tiles' current in the quadrant's figures
and the combined sums are not figures of the virus. The earlier sections read tile run 16 and
quadrant run 18 from release 1.0's release run (a fresh clone of commit 82ec258), and then each
later release. The regional figures below were taken from the voltage files with a short script in
a scratch session, over the terminals in each box; they are not part of the project's checks.

Tile
----

The tile's grid is M1 and M2 rails with M5 and M6 straps, fed over its M6 pins, each held at the
supply. At 13.84 mW the worst drop is 2.65 mV (0.379%) on VDD and 2.80 mV (0.400%) on VSS, both
at the same clock leaf buffer at (43.0, 104.5) um in the north band (``runs/ecc_tile_VDD_ir.svg``,
``runs/ecc_tile_VSS_ir.svg``). At the smaller outline the tile draws 1% more power in 4.6% less
area than run 15 (0.38% and 0.37% then).

========================================== ============== ============== ============
Region of the tile (um)                    VDD worst      VSS worst      Mean drop
========================================== ============== ============== ============
North band west of the keep-out, y 95-114  2.65 mV        2.80 mV        0.61 mV
Beside the keep-out's west edge, x 100-119 2.19 mV        2.21 mV        0.46 mV
Below the keep-out, x 119-170, y 60-80     1.88 mV        1.77 mV        0.31 mV
South band, y 0-30                         2.35 mV        2.20 mV        0.41 mV
Whole tile                                 2.65 mV        2.80 mV        0.42 mV
========================================== ============== ============== ============

The tile's grid is even across the core (M5 straps every 5.4 um, so no rail runs more than 2.7 um
to a strap, and M6 straps every 10.8 um), so the drop follows the current density. The worst
drops lie in the north band, between the PHY pins on the north edge and the syndrome trees and
PHY-side logic that the floorplan keeps there, which is the densest logic of the tile, with its
clock leaves switching every cycle under the virus. Beside the keep-out the straps end at its west
and south edges and the rows are shorter, yet the drop there is lower than in the north band,
because the logic thins out towards the keep-out and every rail still meets a strap within
2.7 um. The south band under the host pins, with the command front end and the host output
register, is the second hot area.

Quadrant
--------

The top's grid is M1 and M2 rails in the strips and channels, M7 straps that meet the tiles' M6
straps, and M8 and M9 meshes fed at the 88 bumps of run 16 (eight of the 96 positions of the
45 um array fall on keep-outs and carry none). Each tile draws its own sign-off power, 13.84 mW, at
a single node at its centre. At 136 mW in all the worst drop is 10.75 mV (1.54%) on VDD, at the
trunk's tap above tile 6, and 8.95 mV (1.28%) on VSS, at tile 1's centre node
(``runs/ecc_quadrant_VDD_ir.svg``, ``runs/ecc_quadrant_VSS_ir.svg``). Run 17 had 10.76 mV at the
tap above tile 1, run 16 1.64% and 1.28%, run 15 1.36% and 1.26%.

========================================== ============== ==============
Region of the quadrant                     VDD worst      VSS worst
========================================== ============== ==============
North strip, away from the keep-outs       10.75 mV       7.79 mV
North strip, above the keep-outs           7.77 mV        6.10 mV
Tiles' centre nodes                        9.64 mV        8.96 mV
South strip                                5.85 mV        6.41 mV
Channels                                   5.21 mV        6.15 mV
The eight taps of the clock trunk          6.89-10.75 mV  2.49-7.79 mV
========================================== ============== ==============

The north strip holds the PHY register banks, the trunk and each tile's bank and latch roots,
and its clock cells switch every cycle. The worst VDD drop sits at a tap, where the tap, the bank
root and the tree's first leaves, all strong buffers, stand within 2 um of each other in the lane
above the tile's clk pin, about halfway between two VDD bumps 90 um apart. The trunk put these
cells there, which is why VDD rose from run 15's 1.36%. Runs 17 and 18 moved hold buffers, not
the trunk, and the worst tap's drop fell by 0.7 mV with the cells around it. In run 18 the taps
above tiles 6 and 1 read 10.75 and 10.35 mV. Above the keep-outs, where the array
drops the bumps whose pads would reach a keep-out, the drop is lower than at the taps, since the
PHY pins and most of each PHY bank lie over the west 70% of the tile and the strip above the
keep-out holds little logic. On VSS the tiles' centre nodes are the worst points: the
whole tile's current is drawn at one node of the top's straps there, which is pessimistic for the
tile's M6 pins, where the current really spreads.

Both levels together at 1.2 times
---------------------------------

``flow/ir_combined.py`` adds each level's worst drop per rail from the two sign-off reports and
multiplies the sum by 1.2. The sum bounds the drop at any tile cell, since the quadrant's drop at a
tile's pins is at most its worst anywhere.

===== ========= ============ ========== ============ =========== =======
Rail  Tile      Quadrant     Sum        Sum x 1.2    Limit       Margin
===== ========= ============ ========== ============ =========== =======
VDD   0.379%    1.535%       1.914%     2.296%       3%          0.704%
VSS   0.400%    1.279%       1.679%     2.015%       3%          0.985%
===== ========= ============ ========== ============ =========== =======

Not covered: the current of the tiles spread over their pins in the quadrant's analysis, the
package and bump resistance, and dynamic drop.

Release 1.1
-----------

The release run of release 1.1, ``make signoff`` on a fresh clone of commit c6535c6, read the
tile unchanged and the quadrant of run g2, with 3,545 fewer hold buffers and 134.62 mW against
135.83 mW. The worst VDD drop is 10.84 mV (1.549%) at the tap above tile 1, 0.1 mV more than
release 1.0's worst tap, and the worst VSS drop 8.94 mV (1.277%) at tile 1's centre node
(``runs/ecc_quadrant_VDD_ir.svg``, ``runs/ecc_quadrant_VSS_ir.svg``). The trunk's cells, which
set the VDD figure, did not move. The regional figures, and where the hold buffers stand
against the drop, were not taken again.

===== ========= ============ ========== ============ =========== =======
Rail  Tile      Quadrant     Sum        Sum x 1.2    Limit       Margin
===== ========= ============ ========== ============ =========== =======
VDD   0.379%    1.549%       1.928%     2.313%       3%          0.687%
VSS   0.400%    1.277%       1.677%     2.012%       3%          0.988%
===== ========= ============ ========== ============ =========== =======

The release run of release 1.2, ``make signoff`` on a fresh clone of commit d097cf7, read tile r3
and quadrant q2. The tile's worst VDD drop rose to 3.18 mV (0.455%) at a clock leaf buffer, and its
VSS drop is 2.64 mV (0.377%). The quadrant's worst VDD drop is 12.3 mV (1.759%) at a leaf buffer of
tile 1's bank tree, 1.5 mV more than release 1.1's worst tap, and its worst VSS drop 8.87 mV
(1.267%) at tile 1's centre node, at 133.48 mW against 134.62 mW
(``runs/ecc_quadrant_VDD_ir.svg``, ``runs/ecc_quadrant_VSS_ir.svg``). Why the worst VDD point moved
from the tap to the bank leaf was not traced.

===== ========= ============ ========== ============ =========== =======
Rail  Tile      Quadrant     Sum        Sum x 1.2    Limit       Margin
===== ========= ============ ========== ============ =========== =======
VDD   0.455%    1.759%       2.214%     2.657%       3%          0.343%
VSS   0.377%    1.267%       1.644%     1.973%       3%          1.027%
===== ========= ============ ========== ============ =========== =======

Release 1.2 was cut again from commit d05170a (tile s2, quadrant t6; ``runs/release_1_2.rst``), and
its release run redrew the four maps. The tile, with its port buffers at the pins and a buffer at
the ``clk`` pin, draws 13.91 mW; its worst VDD drop is 2.88 mV (0.412%) and its worst VSS drop
2.67 mV (0.381%), both at leaf buffers of its clock tree. The quadrant draws 134.70 mW; its worst
VDD drop is 10.5 mV (1.493%) at a leaf buffer of tile 5's bank tree and its worst VSS drop 8.98 mV
(1.283%) at tile 1's centre node. The fall on VDD from the first cut's 1.759% was not traced.

===== ========= ============ ========== ============ =========== =======
Rail  Tile      Quadrant     Sum        Sum x 1.2    Limit       Margin
===== ========= ============ ========== ============ =========== =======
VDD   0.412%    1.493%       1.905%     2.286%       3%          0.714%
VSS   0.381%    1.283%       1.664%     1.997%       3%          1.003%
===== ========= ============ ========== ============ =========== =======

Release 1.3's ECO (release run of 79b27db) changed 127 cells in the top's configuration fences, and
its sign-off read the same worst drops as release 1.2's, 10.5 mV (1.493%) on VDD at the same leaf
buffer of tile 5's bank tree and 8.98 mV (1.283%) on VSS at tile 1's centre node, at 134.72 mW. The
maps are ``runs/ecc_quadrant_eco1_VDD_ir.svg`` and ``runs/ecc_quadrant_eco1_VSS_ir.svg``, and the
combined figures are those of release 1.2.

Virus window
------------

From commit 347bf48 the tile's sign-off takes its power in the virus window, as the quadrant's does
(sign-off run w1, ``runs/virus_window_power.rst``). No layout changed. The
tile draws 16.57 mW. Its worst drop is 3.21 mV (0.459%) on VDD at clock leaf buffer
``clkbuf_leaf_82`` at (104.3, 106.1) um, in the north band beside the keep-out's west edge, and
3.06 mV (0.437%) on VSS at ``clkbuf_leaf_9`` at (55.7, 62.1) um (``runs/ecc_tile_VDD_ir.svg``,
``runs/ecc_tile_VSS_ir.svg``). Release 1.2's quadrant and release 1.3's ECO draw 156.02 and
156.04 mW. Both read 11.5 mV (1.637%) on VDD at tile 3's centre node, (622.2, 64.6) um, and
10.7 mV (1.523%) on VSS at tile 1's centre node (``runs/ecc_quadrant_VDD_ir.svg``,
``runs/ecc_quadrant_VSS_ir.svg``, ``runs/ecc_quadrant_eco1_VDD_ir.svg``,
``runs/ecc_quadrant_eco1_VSS_ir.svg``). With the tiles' current 19% higher and the top's
unchanged, the worst VDD point moved from a bank leaf to a tile's centre node, where the whole
tile's current is drawn at one node. The regional figures were not taken again.

===== ========= ============ ========== ============ =========== =======
Rail  Tile      Quadrant     Sum        Sum x 1.2    Limit       Margin
===== ========= ============ ========== ============ =========== =======
VDD   0.459%    1.637%       2.096%     2.516%       3%          0.484%
VSS   0.437%    1.523%       1.961%     2.353%       3%          0.647%
===== ========= ============ ========== ============ =========== =======

Every share holds: the tile 0.5% (margin 0.29 mV on VDD), the quadrant 2.0% and the sum 3%.
