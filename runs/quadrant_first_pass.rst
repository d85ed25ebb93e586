Quadrant first pass
===================

These runs took the quadrant from its trial placement to GDS and its first full sign-off. They
added the top's scan segment and lock-up latches, the clock tree balanced against the tiles'
insertion delay, timing repair at SS and FF, routing on M2 to M7 and the merged GDS. The tile views
came from the tile's second pass (``runs/tile_second_pass.rst``). Each run is ``make
quadrant-final quadrant-final-report`` (about 5 minutes on 8 threads, the flow's own timing at the
end), and the kept one was signed off with ``make quadrant-signoff``. The timing figures in the
table below are the flow's, with OpenROAD's extraction and no clock reconvergence credit. The
sign-off figures come from the sign-off command's own extraction and timing.

Runs
----

====== ======= ============================================================ ========================================
Run    Commit  Change                                                       Outcome
====== ======= ============================================================ ========================================
3      d1acab7 Scan swap, top segment ahead of tile 0, latches at layout,   Global route stopped (DRT-0073): 256
               tree balanced against the tiles, repair after the tree       tile scan pins on no M4 track
4      d1acab7 Tiles on whole M4 and M5 pitches                             Routed; hold repair stopped at its cap
                                                                            of 20% (7,247 buffers), -88 ps left
5      d1acab7 Delay cells freed for hold, cap 60%                          Final report stopped (PSM-0021, M8
                                                                            and M9 without resistance)
6      d1acab7 M8 and M9 resistance for the final report                    GDS; sign-off slack passed, electrical
                                                                            failed on mclk and rst_n port buffers
7      4b4d616 Buffers on the mclk, scan_clk and rst_n ports                Sign-off: hold -5.9 ps at FF on
                                                                            host_rd_ready into five tiles
8      (none)  Top hold margin 20 ps                                        Flow hold -9.3 ps at FF; not kept
9      (none)  Margin 20 ps and lanes of six rows beside the fences         Flow setup -5.5 ps, hold -10.1 ps;
                                                                            not kept
10     4b4d616 Run 7's settings again                                       Same database as run 7, cell for
                                                                            cell; sign-off found the tiles'
                                                                            scan inputs rewired
b1     (none)  The tiles' clock pins on a branch and tree of their own      Tile spread 24 ps, not 75; hold
                                                                            -24.2 ps at FF; not kept
11     30f890d Lock-up latches in the RTL, top segment after tile 7         Signed off in full, below
12     0f7433e V6 cut pitch in the grid's rail stacks                       Routed; sign-off slack: hold -0.07 ps
                                                                            at SS in shift mode (below)
13-15  db53075 Shift-mode hold repair, scan_clk buffer kept, clock mux      Below
               rebuilt
====== ======= ============================================================ ========================================

Tile pins off the top's tracks (run 3)
--------------------------------------

The trial floorplan put tile 0 at (3.942, 7.02) um. The tile's scan pins lie on its own M4 tracks
(offset 0.012 um, pitch 0.048 um), so at the top they fell a quarter pitch off every M4 track, and
global routing found no access point::

    [ERROR DRT-0073] No access point for tile\[0\].u_tile/scan_out[0] (ecc_tile). 256 pins have none ...

The floorplan now puts each tile's origin on a whole number of M5 pitches in x and M4 pitches in y,
as well as on whole sites and rows (multiples of 0.432 um and 2.16 um). Tile 0 is at (3.888, 6.48)
um, the channels are 9.72 to 10.15 um wide, and the bumps, which follow the die and the keep-outs,
were pasted into the sign-off configuration again.

Hold at the ports (runs 4 to 10)
--------------------------------

The tree starts at the clock mux in the middle of the north edge and reaches the ends of the
1,476 um row through about 17 levels. The top's registers arrive at about 620 ps at SS and 380 ps at
FF. The port budgets count from the mean arrival with a minimum delay of 0, so a register or tile
whose clock comes later than the mean, with 5% late derate on its clock and 5% early derate on the
reference, needs up to about 90 ps of padding for hold. Before repair, 4,486 endpoints missed hold,
most of them the 2,248 PHY input registers and the host inputs that go straight to the tiles. The
repair after the tree inserted 14,202 hold cells and the one after global routing 10,342 more, so
the top has about 37,000 buffers among its 52,879 cells in run 7.

Run 7 then missed hold by up to 5.9 ps at FF on ``host_rd_ready``, the one host input whose window
inside the tile is narrow: the tile's view asks for 68.8 ps of hold at that pin at FF, and its setup
slack at SS was only 20 to 55 ps. The repair reported that the rows beside the port buffers were
full (RSZ-9481) and that the remaining padding would cost setup. A margin of 20 ps (run 8) and wider
lanes beside the strips' fences (run 9) moved the placement and made both setup and hold worse, so
neither was kept.

The tiles' clock arrivals (run 9, flow extraction) show where the window goes. Each tile's registers
come at its clock pin's arrival plus the insertion delay of its view:

=========================== =========== ===========
Registers                   SS, late    FF, late
=========================== =========== ===========
Top, mean                   677.9       418.4
Tiles, mean                 718.0       439.4
Tiles, earliest to latest   681.7-757.1 410.0-473.5
=========================== =========== ===========

The tree builder balances the tiles' pins against the top's registers through shared trunks and
leaves the tiles 40 ps late on average and 75 ps apart. A trial (run b1) gave the tiles' pins a
branch and a tree of their own from the clock mux and put delay cells ahead of the earlier side
until the means met. The tiles then lay within 24 ps of each other and 8 ps of the top at SS, but
23 ps late at FF, and the delay cells added 85 ps to every top register's latency, which the
derates charge twice on every port path. Hold at ``host_rd_ready`` fell to -24.2 ps at FF, so the
trial was not kept.

Scan inputs of the tiles (run 10)
---------------------------------

Sign-off of run 10 failed both equivalence checks on the tiles' scan inputs::

    FAIL  equiv        5 of 6 items passed, 1088 s
            fail macros: 128 of 5320 macro inputs differ from the synthesised netlist: tile[7].u_tile/scan_in[0], ...

The plan ran each chain through the top's segment ahead of tile 0 and put the lock-up latches in at
layout, so the layout drove each tile's ``scan_in`` from a top flip-flop or a new latch, where the
RTL drives it from ``scan_in`` or the tile before. Sign-off lists rewired ports only, not the pins of
a block. The lock-up latches are now in the RTL (``rtl/ecc_lockup.sv``, one after each tile on each
chain), and the layout stitches the top's segment between the last latch and ``scan_out``. The
design review records this as row 13. The scan shift simulation passes through all 16 chains at
their expected lengths (8,253 to 8,262 stages) on the routed netlists of both levels.

Run 11
------

With the segment at the end of each chain the placement moved, and the flow's figures improved:

=============================== =========== =========== =====
Figure                          Run 10      Run 11      Unit
=============================== =========== =========== =====
Cells                           52,879      46,739
Buffers                         36,890      30,768
Cell area                       5,633.7     5,133.0     um2
Worst setup slack, SS           +2.7        +19.2       ps
Worst hold slack, SS            -2.0        +20.8       ps
Worst hold slack, FF            -7.6        +3.7        ps
Mean clock arrival, SS          618.8       528.3       ps
=============================== =========== =========== =====

The repair after the tree inserted 11,418 hold cells and the one after global routing 7,576.
Global routing ended with 4 tracks of overflow on 4 gcell edges, in the south strip beside tile 0's
csr pins, where detailed routing has room (62% of what it can fill there); detailed routing cleared
every violation in its sixth pass (743, 197, 39, 8, 3, 0).

Sign-off of run 11
------------------

``signoff run signoff/ecc_quadrant.toml --out build/signoff/ecc_quadrant.full -j 8 --record`` took
114 minutes beside the tile's second sign-off run. Its verdict lines are in
``runs/quadrant_first_pass_signoff.txt``. Twenty checks passed, among them equivalence and the RTL
proof (6 of 6 each, the tiles' inputs now driven as in the RTL), placement, grid, routing, LVS,
gatesim, coverage and mutants. The rest:

- ``slack``: 35 of 36 items pass. Setup is +20.2 ps at SS, and hold passes in ``func`` mode at
  every corner. In ``shift`` mode at FF one endpoint misses by 1.6 ps, from ``host_rd_ready[0]``
  to tile 0's pin, for the reason given under "Hold at the ports" above.
- ``drc``: the deck ran on 415 of the die's 2,072 windows and found 40,270 markers of V6.S.1-2-3
  (45 nm between V6 cuts), the first at (462.08, 127.17) um in the north strip. They are the V6
  arrays that the grid's M2-to-M7 stacks put under each M7 strap, whose cuts stand 34 nm apart
  (``via6_7_544_36_1_8_66_66`` in the DEF, CUTSPACING 34). The tiles' M6-to-M7 arrays, built with
  a cut pitch of 0.078 um, stand 46 nm apart and are clean.
- ``power``, ``ir`` and ``levels`` could not run: the tile's sign-off report, which they read, was
  being rewritten by the tile's own run at the time (``macro.report: there is no file``).
- ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` could not run: their timing audit in
  ``shift`` mode at SS had not finished after 60 minutes. The configuration now sets a patience of
  6.

``power``, ``ir`` and ``levels`` were then run again on the same layout, with the tile's report in
place (``--only power,ir,levels``, 14 minutes), and all three passed. The virus workload draws
135.7 mW, each tile counted at the 13.7 mW of its own run, and the drop fed at the 87 bumps is
1.34% on VDD and 1.25% on VSS against the quadrant's 2.0%. The worst points lie at the tiles'
supply terminals, 9.39 mV on VDD in tile 0 and 8.77 mV on VSS in tile 4; the maps are
``runs/ecc_quadrant_VDD_ir.svg`` and ``runs/ecc_quadrant_VSS_ir.svg``.

The four timing audits were run again with a patience of 6 (``--only
sdc,exceptions,clocks,constrained``, 66 minutes) and all four passed (sdc 21 of 21, exceptions 3 of
3, clocks 10 of 10, constrained 19 of 19 items). Together the three runs leave two misses on this
layout: the one hold endpoint in ``shift`` mode and the V6 spacing.

Run 12
------

Run 12 gives the grid's M2-to-M7 stacks a cut pitch of 0.078 um (commit 0f7433e). Every V6 array
in its DEF then has its cuts 46 nm apart. The flow's figures were setup +31.1 ps at SS and hold
+14.8 ps at SS and +7.7 ps at FF, with 50,124 cells, 2 tracks of global-route overflow and a clean
detailed route. Rebuilt from 7cf95cd it gave the same DEF byte for byte, and sign-off's ``slack``
and ``electrical`` alone (``make quadrant-slack``, 4 minutes) found setup +36.0 ps and one hold
miss, now in ``shift`` mode at SS::

    fail hold/shift/SS: -6.7e-05 ns (at least 0), host_rd_ready[3] to tile[3].u_tile/host_rd_ready

Shift mode and the clock mux (runs 13 to 15)
--------------------------------------------

The flow repairs only the functional constraints, and the misses of runs 7, 11 and 12 all stood in
``shift`` mode. Two causes were found in the paths:

- The functional constraints hold ``scan_clk`` at 0, so repair took its port buffer's output for a
  constant net: run 12 had the buffer downsized to BUFx2 and a BUFx3 (``load_slew22717``) behind it,
  which slowed the edge into the shift tree.
- Synthesis maps the clock select ``scan_mode ? scan_clk : mclk`` to OA222 with the redundant
  consensus term ``mclk | scan_clk``, so each clock enters the cell on two pins (``scan_clk`` on A2
  and C1, ``mclk`` on B2 and C2). Timing takes the early arc through one pin and the late arc
  through the other. In run 12's tree at FF the mux took 55.3 ps early and 90.7 ps late for
  ``scan_clk``, against 24.2 and 32.0 ps for ``mclk``, and that spread comes off the hold slack of
  every path from a port to a register. With the flow's estimates after the tree, the worst hold in
  ``shift`` mode was -15.1 ps where ``func`` mode had +14.1 ps, on the same path
  (``host_rd_ready[7]`` into tile 7).

========= ============ ================================================== =====================================
Run       Commit       Change                                             Outcome
========= ============ ================================================== =====================================
13        (none)       Hold repaired in ``shift`` mode after the          7,251 more hold cells (58,472 in all);
                       functional repair (``HOLD_MODE_SDCS``)             flow setup +10.2 ps; not signed off
14        (none)       Run 13 and the ``scan_clk`` buffer and its nets    Sign-off slack: setup +29.3 ps, hold
                       kept as built                                      -1.0 ps at FF in ``shift`` mode
                                                                          (``host_rd_ready[4]`` into tile 4)
15        db53075      Run 14 and the clock mux rebuilt as OA22           Sign-off slack and electrical pass
                       without its consensus term                         at every mode and corner
========= ============ ================================================== =====================================

The ``insert_buffer`` call names the buffer ``scan_clk_input`` with a number appended, so run 13's
``set_dont_touch`` found nothing; run 14 finds the buffer from the port. The mux is rebuilt in the
floorplan hook (``flow/ecc_quadrant/clock_mux.tcl``): the script finds the one cell that both clock
ports reach, checks that it is an OA222 with a term of the two clocks, and puts an OA22 of the same
threshold on the two other terms. By the consensus theorem the function is the same; sign-off's
``equiv`` and ``rtl`` passed on run 15 (6 of 6 items each, both compared with ``scan_mode`` at 0).

Run 15's flow figures:

=============================== =========== =========== =====
Figure                          Run 12      Run 15      Unit
=============================== =========== =========== =====
Cells                           50,124      43,247
Buffers                         34,156      27,279
Cell area                       5,390.2     4,941.4     um2
Worst setup slack, SS           +31.1       +39.3       ps
Worst hold slack, SS            +14.8       +10.0       ps
Worst hold slack, FF            +7.7        +3.5        ps
Shift hold before its repair    -15.5       +6.3        ps
=============================== =========== =========== =====

After the tree, ``shift`` mode's worst hold in the flow's estimate was +6.3 ps, and its repair to
the 10 ps margin added 1,702 hold cells. Sign-off's ``slack`` and ``electrical`` on run 15
(``make quadrant-slack``) gave setup +40.0 ps at SS and hold +5.0 ps at FF in ``func`` mode and
+3.1 ps at FF in ``shift`` mode; both pending rows of run 11 (hold in ``shift`` mode, and V6 spacing,
fixed in run 12) were taken out. Flat timing of run 15 (``make flat-timing``, with the flow's
extraction of the top) moved from -41.2 to -7.9 ps of setup (49 endpoints from ``host_rd_ready``
into the tiles' return buffers) and from -2.2 to -2.7 ps of hold (68 endpoints, the PHY write
registers to ``phy_wr_cw`` in ``shift`` mode at FF); it stays in ``signoff/pending``.

End-to-end run on run 15
------------------------

``make signoff SIGNOFF_JOBS=12`` ran on a fresh clone of 5ef7ce7 (153.7 minutes). It rebuilt the
tile to the same DEF, LEF and Liberty views as before, byte for byte, and the quadrant to the same
DEF as run 15; the excerpt is ``runs/signoff_end_to_end.txt``.

- The tile: SIGNOFF PASS, 26 checks, in 55 minutes.
- The quadrant: 28 checks passed in 84 minutes, among them ``drc`` (3 of 3 items; the V6 spacing
  of run 11 is gone), ``lvs``, ``ir`` (1.36% of drop from the bumps), ``power`` (136.4 mW),
  ``levels``, ``slack`` (36 of 36 items: setup +40.0 ps at SS, hold +3.1 ps at FF in ``shift``
  mode) and the four timing audits, which finished inside the patience of 6 (65 minutes). Only
  ``record`` failed, since the figures had moved from run 11's recorded ones and five of them had
  never been recorded::

      fail listed: 5 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, power_mw, timed_endpoints
      fail cell_area_um2: 4941.4, recorded as 5133 (within 103)
      fail setup_slack_ns: 0.040049, recorded as 0.02017 (within 0.0182)

- Flat timing with sign-off's extraction of both levels: setup -5.7 ps at SS in ``func`` mode
  (25 endpoints, ``host_rd_ready`` into the tiles' return buffers) and hold -3.1 ps at FF in
  ``shift`` mode (118 endpoints, the PHY write registers to ``phy_wr_cw``); listed in
  ``signoff/pending``. The top's tree now clocks the tiles' registers 34.2 ps later than its own on
  average at SS and 20.0 ps apart from tile to tile (57 ps apart in run 11), and the flat
  reference counts both.
- Scan shift (16 of 16 chains at each level), the reset check (six netlists) and the layout
  reports passed, each with its bad case failing.

A second full run of the quadrant on run 15, ``make quadrant-signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` in the working tree (the layout rebuilt from its files to the same DEF, 84
minutes), renewed the quadrant's rows of ``runs/signoff.csv`` and gave SIGNOFF PASS (29 checks,
``lock`` among them; ``record`` not applicable while recording). Its figures equal the end-to-end
run's: setup +40.0 ps, hold +3.1 ps, 1.36% of IR drop, 136.4 mW, 43,247 cells. Verdict lines:
``runs/quadrant_run15_signoff.txt``.
