Quadrant runs 17 and 18: hold into the tiles, and the latches' clock slew
==========================================================================

Run 16 passed the quadrant's own sign-off, with the tiles timed by their views, but flat timing
across the hierarchy missed hold at FF on ``host_wr_data`` into tile 7: -1.2 ps in func mode
(3 endpoints) and -2.3 ps in shift mode (6 endpoints), with sign-off's extraction of both levels.
Three attempts had not closed it: the tile's host inputs at a minimum input delay of -20 ps
(kept), a top hold margin of 20 ps (t6) and the banks 11 ps after the tiles (t7), all in
``runs/quadrant_clock_trunk.rst``. Run 17 takes the gap at its cause in the quadrant's
constraints, and run 18 mends a clock slew miss that run 17's full sign-off found. Both were built
with ``make quadrant-final quadrant-final-report`` on 8 threads, run 17 from commit 85ecac0 and
run 18 from 1c67fa2, on the tile of run 16 rebuilt from the same commits cell for cell.

Cause
-----

A tile's timing view states each input's hold check against its ``clk`` pin. The check holds the
tile's clock insertion from the pin to its registers (``max_clock_tree_path`` 133 to 145 ps at
FF) and, with the opposite sign, the input's shortest path inside the tile. Flat timing derates
both by 5%, the insertion late and the data path early, so each check is 5% of their sum larger
there than in the view. Read from the fast view of the run 16 tile, each input's check at its
fourth slew point, with 10 ps for the flip-flop's own hold, the sum's 5% comes to 9.5 to 13.4 ps
over the tile's inputs: 11.5 to 12.6 ps on ``host_*``, 10.3 to 13.4 ps on ``phy_rd_cw`` and 10.8
to 11.6 ps on ``scan_in``. The top's hold repair pads these paths to its 10 ps margin against the
views, so in flat timing the margin is about 11 ps smaller, which matches run 16: +10 ps to the
top's repair, -1.2 ps flat.

The earlier attempts worked around this gap. A top margin of 20 ps padded every path of the top,
the PHY banks' too, and cost setup on ``host_rd_ready``; an offset of the banks moved setup and no
hold, since the repair pads to its margin against the views whatever the offset.

Change
------

The quadrant's constraints of both modes give the eight tiles' ``clk`` pins 22 ps of hold
uncertainty, 14 ps over the clock's 8 ps, which covers the largest input's 13.4 ps
(specification, Clocking). The pins take it only where the tiles are timing views, that is in the
layout and in the quadrant's sign-off; flat timing reads the same constraints, finds no tile
timing view and derates the tiles' cells itself. The block stops the run if it finds other than
eight tiles with one clock pin each. Setup into the tiles has the same cause the other way round
(5% of about 240 ps of insertion at SS) and got no allowance, since flat setup passes with margin.

Result
------

============================================== ====================== ======================
Figure                                         Run 16                 Run 17
============================================== ====================== ======================
Top cells placed                               37,954                 38,599
Hold buffers (tree and both modes, global      5,350 + 4,842          4,950 + 5,895
route)
Setup at SS, hold at FF (flow)                 +42.3 / +6.1 ps        +33.1 / +3.5 ps
Flat, flow extraction of the top: setup func   +19.3 ps               +10.1 ps
SS
Flat, flow extraction: hold func FF / shift FF +1.4 / +0.3 ps         +6.6 / +5.6 ps
Top registers, mean at SS / FF                 644.7 / 419.1 ps       642.8 / 417.5 ps
Tiles after top at SS / FF                     +15.6 / +9.1 ps        +15.6 / +9.1 ps
Clock power at SS / FF (default activity)      1.75 / 2.91 mW         1.75 / 2.91 mW
============================================== ====================== ======================

With sign-off's extraction of both levels (the quadrant's ``parasitics`` check), flat timing of
run 17 gave setup +14.3 ps at SS and hold +3.5 ps at FF in both modes, and passed; hold into the
tiles was +7.6 ps in func mode and +6.3 ps in shift mode. Hold into the tiles is no longer the
flat worst: that is now top to top, from the PHY write registers to ``phy_wr_cw``. Setup fell
by 9 ps with the flow's extraction, on ``host_cmd`` into the tile's front end, where the new hold
buffers on the same inputs add delay. The trunk, the bank balance and the tile were not changed,
and the clock figures came out within 2 ps of run 16's.

Run 17's sign-off
-----------------

``make signoff`` on a fresh clone of 85ecac0 signed off the tile (SIGNOFF PASS) and ran every
check of the quadrant. All passed but ``clocks``, whose slew item failed at TT in both modes::

    FAIL  clocks       8 of 10 items passed, 3334 s
            fail slew/func/TT: 66.746 ps (at most 60), lockup[4].chain[13].u_lockup.q$_DLATCH_N_/CLK; 2 of 5850 pins over

The two latches after tile 4 on chains 12 and 13 stand in the south strip under tile 5, at
(952, 6) and (967, 6) um. The tree builder hung them on the leaf buffer of their root at
(902, 100) um in the channel, 144 and 159 um away, together with two latches beside it, while
the root's leaf at (902, 23) um stood 67 and 82 um from them. Run 16 had placed the latches
elsewhere; the new constraints changed the timing-driven placement. The leaf's wire of 21 fF
gave 66.7 ps at TT with sign-off's extraction (64.5 ps with the flow's).

Run 18
------

The balance step (``flow/clock_balance.tcl``) now walks each latch root's tree after the tree
builder, and moves every latch more than ``CLOCK_LATCH_REACH`` (100 um, along x plus along y)
from the buffer that drives it to the nearest buffer of the same tree that drives latches. In
run 17 every latch at 112 um or less stayed under 60 ps. In run 18 it moved seven latches, six of
tile 4's and one of tile 1's; one latch of tile 6 at 103 um had no nearer leaf and stayed. The
step stops the run if a latch root's tree reaches other than 16 latches or drives any other cell.

============================================== ====================== ======================
Figure                                         Run 17                 Run 18
============================================== ====================== ======================
Top cells placed                               38,599                 38,473
Hold buffers (tree and both modes, global      4,950 + 5,895          4,958 + 5,714
route)
Setup at SS, hold at FF (flow)                 +33.1 / +3.5 ps        +36.5 / +2.0 ps
Worst clock slew at TT, flow's extraction      64.5 ps                39.2 ps
Top registers, mean at SS / FF                 642.8 / 417.5 ps       643.2 / 417.6 ps
Tiles after top at SS / FF                     +15.6 / +9.1 ps        +15.5 / +9.0 ps
Clock power at SS / FF (default activity)      1.75 / 2.91 mW         1.74 / 2.90 mW
Sign-off slack: setup SS; hold FF func / shift +42.4; +3.6 / +2.3 ps  +41.9; +2.5 / +1.2 ps
Flat, sign-off's extraction: setup func SS     +14.3 ps               +21.0 ps
Flat, sign-off's extraction: hold FF func /    +3.5 / +3.5 ps         +4.8 / +4.8 ps
shift
============================================== ====================== ======================

Run 18's sign-off figures in the table come from the quadrant's ``parasitics``, ``slack``,
``electrical`` and ``corners`` checks run alone on the working tree's layout, which equals the
layout of 1c67fa2; the full sign-off of both levels is the release run (README), which gave the
same figures and read the worst clock slew at 43.0 ps at TT, on a latch of tile 4. Run 18 closes hold thinly on the quadrant's own reading: its worst is from
``host_cmd[279]`` into tile 6's ``host_cmd[39]``, +2.5 ps in func mode and +1.2 ps in shift mode
at FF, with the 22 ps at the tile's pin, where flat timing reads the same class at +6.4 ps and
+5.0 ps. The allowance is thus about 4 ps more than flat timing asks on the host inputs. Flat
timing's own worst hold is top to top, from the PHY write registers to ``phy_wr_cw``, whose
output delay counts from the reference register; the layout tool times a reference pin's output
delay from the other arrival (integration notes, Known limits), so its repair does not read
these paths as sign-off does.
