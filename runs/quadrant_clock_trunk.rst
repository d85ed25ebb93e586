Quadrant clock trunk and the 52% tile
=====================================

These runs replaced the top's clock, which the tree builder had made alone, with a designed trunk,
and rebuilt both levels at the tile outline for 52% utilization. The baseline is quadrant run 15
rebuilt from commit 0f17472 in a folder of its own (``base``), which came out cell for cell as
run 15. Every quadrant run is ``make quadrant-final quadrant-final-report`` on 8 threads in its own
work folder, with the flow's own extraction. Clock figures come from ``flow/report_clock.tcl`` on
the routed database and its SPEF, flat figures from ``make flat-timing`` on both levels' routed
netlists with the flow's SPEF of the quadrant. Runs t1 to t7 were made from the working tree;
their settings are described below, and only the kept ones were committed.

Tile at the new outline
-----------------------

The tile's core is now sized from the routed tile's placed cell area at RTL freeze (8,916.3 um2),
for 52% over the core less the keep-out, 3:2, with the keep-out 30% by 30%: a core of 168.48 by
112.32 um and a die of 170.64 by 114.48 um (19,534.9 um2, goal 19,550). The first build at this
outline, with the return-buffer change of ``runs/rtl_counter_change.rst``, placed 8,485 um2
(49.3%) and routed 8,948 um2 (52.0%). After the host inputs got their minimum delay of -20 ps
(below), the routed tile holds 9,034.5 um2 with its taps, 52.5% of the core less the keep-out,
41,933 cells, setup +18.1 ps at SS and hold +8.9 ps at FF with the flow's extraction.

The tile's own tree keeps its settings. ``-max_skew 30`` holds every port register near the mean
arrival that the port budgets count from, and keeps the tree builder from skewing them for
timing. The buffers are BUFx4, BUFx8 and BUFx12f at low threshold, which kept the insertion at
about 225 ps at SS against up to 480 ps with the platform's defaults. Clustering is the tree
builder's own, and the clock wires are priced as M5, where the trunks run, in place of the
platform's 51 ohm/um. The tree has 2,189 buffers in six levels, skew 15.2 ps at placement. Its
root buffer stands at (68.3, 50.2) um, 64 um straight below the ``clk`` pin at (68.6, 114.4) um on
the north edge, and the quadrant's tap stands in the lane directly above that pin, so the tap,
the pin and the tile's root lie on one vertical line.

Trunk runs
----------

====== ============================================================= ====================================================
Run    Change                                                        Outcome
====== ============================================================= ====================================================
t1     H-tree of BUFx12f with repeaters every 95 um; each tap's       Tiles' clk pins 2.8 ps apart, but reached at 463 ps
       net, with the tile's pin, built by the tree builder           at SS (eight stages of 35 to 40 ps after 156 ps of
                                                                     port buffer and mux); registers 64 ps apart
t2     BUFx24 every 185 um, low-threshold mux and clock port          Taps at about 420 ps; top registers 77 ps apart, as
       buffers                                                       the tree builder padded each tap's registers to the
                                                                     tile's 225 ps; routed hold -6.1 ps at FF
t3     Bank root beside each tap for the top's registers, and the     Banks balanced within 12 ps of the tiles at SS; the
       balance step delays each bank's tree                          lock-up latches, clocked with the banks, missed the
                                                                     half cycle into the next tile by 49.6 ps at SS
t3'    Latches on roots of their own, taken by position, at the tap  Setup -22.3 ps: the tree ran down through the south
       and then in the middle of their latches                       strip (latch latency 792 ps); in the middle, a root
                                                                     stood between two channels (-68.1 ps)
t4     Latch roots in the middle of each tile's latches              Setup +43.4 ps, hold +0.7 ps, 38,788 cells; flat
                                                                     hold -10.5 ps at FF on 607 host-input endpoints
t5     Top's hold margin 20 ps                                       Flat hold passed, flat setup +4.8 ps at SS on
                                                                     host_rd_ready; not kept
16     Tile's host inputs at a minimum of -20 ps                      Kept: below
t6     Run 16 with the top's hold margin 20 ps                        Flat setup +10.4 ps, hold +3.5 ps, 12,400 hold
                                                                     buffers; not kept
t7     Run 16 with the banks aimed 11 ps after the tiles              Flat setup +6.6 ps at SS, hold -1.9 ps at FF; not
                                                                     kept
====== ============================================================= ====================================================

Run t1 showed that the trunk's latency is set by the row, not by the tree builder. At SS each stage
of a strong buffer and 90 to 180 um of wire takes 35 to 85 ps, so the 632 um from the root to the
end taps takes four long stages of about 80 ps or eight short ones of about 38 ps either way, and
the port buffer and mux add about 100 ps ahead of the root. The taps come at about 430 ps, and the
tiles' registers a further 225 ps inside the tile. The tree builder's own tree reached the tiles'
pins at 398 to 415 ps, so the trunk does not lower the latency. What it gains is balance: the
tiles' pins within a few picoseconds of each other, and the top's registers balanced against the
tiles by a measured delay rather than by the tree builder's estimate of a macro.

In run t2 the tree builder balanced each tap's 730 registers against the tile's insertion from
the view, and spread them over 77 ps at SS. Run t3 hung the registers on a bank root of their own,
so that the tree builder balanced them among themselves (skew within its 30 ps bound), and
``flow/clock_balance.tcl`` then put delay buffers at each bank's head until its mean met the tile's
registers (clk pin arrival plus the view's ``max_clock_tree_path`` at the pin's slew). The first
buffer is the trunk's BUFx24, which takes over the tree's top level, and each further one a BUFx4,
30 to 40 ps at SS each. The lock-up latches then failed: each passes a chain bit from one tile to
the next in half a cycle, and on the banks' clock, 225 ps after the tile's pin, that half cycle was
49.6 ps short at SS::

    Startpoint: lockup[4].chain[9].u_lockup.q$_DLATCH_N_ (negative level-sensitive latch)
    Endpoint: tile[5].u_tile (rising edge-triggered flip-flop clocked by mclk)
                          701.7 1156.2   clock network delay (propagated)
                   180.3    0.0 1156.2 v lockup[4].chain[9].u_lockup.q$_DLATCH_N_/CLK
                                -49.6   slack (VIOLATED)

A leaf repair of clock wires over 60 um only added delay (-154.6 ps), and was dropped. The
latches got roots of their own, undelayed. At the tap, the tree below ran 120 um down over the tile
and back along the south strip; with the latches taken by position, a root in their middle stood
between two channels. Taken by the tile whose chains they follow, each group stands in one channel,
and a root in its middle keeps the tree short (setup +37.9 ps after the tree).

Flat timing of t4 then missed hold at FF on the host inputs into the tiles, where the quadrant's
own timing with the tiles' views passed::

    run          setup  failing     hold  failing
    func slow     21.4        0     14.8        0
    func fast    220.8        0    -10.5      758
    shift fast   884.3        0    -11.2      843

    holdfail 513 host_wr_data, 62 host_wr_mask, 27 host_cmd, 3 host_rd_ready, 2 host_wr_valid

A view carries the tile's clock insertion (about 135 ps at FF) without the 5% derate that flat
timing puts on it, so the quadrant reads hold into the tile about 10 ps better than flat timing
does. A top margin of 20 ps (t5) mended hold, but the top's repair put hold buffers on
``host_rd_ready`` too, and its setup into the tiles' credit counter fell to +4.8 ps. The tile now
pads its own short paths instead: its host inputs have a minimum input delay of -20 ps in both
modes (specification, Port budgets), which the tile's hold repair meets on the tile's side of
the boundary. A change of the credit counter's RTL like the return buffer's was tried as well;
synthesis gave the same netlist, cell for cell, so it was taken back.

Runs t6 and t7 tried the two other levers on run 16. Neither helped: the top's repair pads to its
own margin against the views whatever the offset, so an offset moves setup away and no hold in.
The banks therefore aim at no offset (``CLOCK_BANK_OFFSET``).

Before and after
----------------

Figures at SS and FF are the late arrivals of the rising edge; hold buffers are those that the
flow's repair put in after the tree and after global routing.

=========================================== ====================== ======================
Figure                                      Run 15 (rebuilt)       Run 16
=========================================== ====================== ======================
Tile die                                    20,476.5 um2           19,534.9 um2
Tile utilization (core less keep-out)       49.4%                  52.5%
Top registers, mean at SS / FF              594.5 / 370.8 ps       644.7 / 419.1 ps
Tiles' registers, mean at SS / FF           628.7 / 389.2 ps       660.3 / 428.3 ps
Tiles after top at SS / FF                  +34.2 / +18.4 ps       +15.6 / +9.1 ps
Tiles' registers apart at SS / FF           20.0 / 13.7 ps         12.7 / 11.3 ps
Top registers apart at SS / FF              32.4 / 24.8 ps         37.8 / 35.6 ps
Hold buffers (tree, global route)           8,499 + 6,971          5,350 + 4,842
Top cells placed                            43,247                 37,954
Setup at SS, hold at FF (flow)              +39.3 / +3.5 ps        +42.3 / +6.1 ps
Clock power at SS / FF (default activity)   1.77 / 2.93 mW         1.75 / 2.91 mW
Flat setup, func SS                         +22.6 ps               +19.3 ps
Flat hold, func SS / FF / shift FF          -5.0 / -4.9 / -6.8 ps  +29.4 / +1.4 / +0.3 ps
=========================================== ====================== ======================

The flat figures in both columns count the port budgets from the top's own registers, as the
quadrant's constraints do. With the old reference, which counted the tiles' registers into the
mean, run 15 had missed setup by -5.7 ps with the sign-off extraction. Flat timing of run 16
passes in every mode and at both corners with the flow's extraction, by 0.3 ps at the least; the
figures of the sign-off extraction come from ``make signoff`` (README).

What was not done
-----------------

The latency did not come down, which the plan gave as the trunk's gain: the tiles' registers sit
32 ps later at SS than in run 15, because the trunk's stages are no faster than the tree builder's
and the bank delay comes in steps of about 30 ps. The balance step stops within half a step of its
target, so banks stand up to about 12 ps either side. A finer last step (a smaller delay cell) was
not tried.
