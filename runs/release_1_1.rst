Release 1.1: hold margin and hold cells at the top
===================================================

Release 1.0 (82ec258) met hold at FF by +2.5 ps in ``func`` and +1.2 ps in
``shift`` mode on sign-off's reading, with 10,672 hold buffers among the top's
38,473 placed cells. Release 1.1 changes only how the top's layout repairs
hold. The RTL, the testbench, the tile, every constraint and the clock tree
are those of release 1.0. The method is described in the specification,
section Clocking, "Hold at the top", and its review in the design review,
rows 24 to 37.

Baseline
--------

Release 1.0's quadrant was rebuilt from commit 97a26ef, which only adds a
saved database before the tree's repair (``4_0_before_repair.odb``). The
routed DEF equals quadrant run 18's byte for byte. ``make quadrant-census``,
``make quadrant-latency`` and ``make quadrant-power-classes`` read it; the
power classes use the activity and TT extraction of a sign-off ``power`` run
on the same layout.

Hold before repair at FF, and the hold buffers that each repair spent, by class
of path (cells):

========================================= ========= ============ ============ ====== ====== ======
Class                                     Endpoints func, worst  shift, worst tree   global all
========================================= ========= ============ ============ ====== ====== ======
PHY inputs into the read registers        2,248     -62.1 ps     -64.6 ps     4,735  1,632  6,367
Read registers into the tiles             2,248     +60.7 ps     +60.7 ps     0      0      0
Host inputs into the tiles                2,616     +11.0 ps     +8.5 ps      131    995    1,126
Tiles to host outputs                     2,088     +35.3 ps     +35.3 ps     0      0      0
Tiles into the PHY write registers        2,568     +25.4 ps     +25.4 ps     0      275    275
PHY write registers to the PHY outputs    2,568     +14.9 ps     +14.9 ps     73     2,645  2,718
Scan                                      5,992     -18.7 ps     -18.7 ps     18     86     104
Configuration and status                  1,135     +21.2 ps     +21.2 ps     0      79     79
Reset                                     50        +0.2 ps      +0.2 ps      1      2      3
All                                       21,513    -62.1 ps     -64.6 ps     4,958  5,714  10,672
========================================= ========= ============ ============ ====== ====== ======

The 5,714 buffers of the repair after global routing were BUFx2 and BUFx4,
since that repair applied the platform's bar on the hold cells again, and 2,645
of them padded the PHY write outputs, which meet hold by +14.9 ps before any
repair on the layout tool's reading and by more than +40 ps on sign-off's.

The top's own power under the virus workload (TT, sign-off's activity), from
sign-off's 135.83 mW less eight tiles of 13.84 mW:

==================== ====== ========= ========== ======= ========
Class                Cells  Internal  Switching  Leakage Total
==================== ====== ========= ========== ======= ========
Hold buffers         10,672 1.820 mW  1.427 mW   0.001   3.247 mW
Clock tree           358    2.156 mW  2.791 mW   0.001   4.949 mW
Registers            5,850  10.076 mW 0.911 mW   0.002   10.989 mW
Other logic          21,593 2.300 mW  3.606 mW   0.008   5.914 mW
Top's own cells                                          25.100 mW
==================== ====== ========= ========== ======= ========

Other logic counts the port buffers and the top's gates; 93,377 fill, decap and
tap cells draw nothing here.

Clock latency, late, mean over the eight tiles (ps), in release 1.0 and, for
comparison, release 1.1, whose tree is built the same way:

======= ======= ====== ===== ====== ======= ========== ========= ===== ====== ====== ======= ===========
Release Corner  Port   Mux   Trunk  Tap to  Tile's own Tile's    Bank  Bank   Bank   Top's   Tiles' less
                buffer       to tap clk pin insertion  registers root  delay  leaves regs    top's
======= ======= ====== ===== ====== ======= ========== ========= ===== ====== ====== ======= ===========
1.0     SS      58.3   43.6  328.3  2.0     226.4      658.7     31.5  81.6   99.8   643.2   +15.5
1.0     FF      31.6   23.3  233.9  2.1     135.7      426.6     19.0  48.3   61.5   417.6   +9.0
1.1     SS      58.3   43.5  327.7  2.2     226.4      658.1     31.8  81.5   99.8   642.6   +15.6
1.1     FF      31.7   23.3  233.4  2.3     135.7      426.5     19.2  48.3   61.4   417.3   +9.1
======= ======= ====== ===== ====== ======= ========== ========= ===== ====== ====== ======= ===========

The bank delay is the chain of 2.9 delay cells on average at the head of each
bank's tree. The full tables by tile, mode and edge are ``runs/release_1_1_latency.txt``.

Two readings
------------

The layout tool and sign-off read two classes of port path differently, which
set most of the waste:

* A ``-min`` output delay with a reference pin. Sign-off counts it from the
  reference's early arrival and credits no common clock path. The layout tool
  counts it from the late arrival and credits the common path. On release
  1.0's routed layout, with sign-off's extraction at FF, the layout tool read
  ``phy_wr_cw`` at +4.6 ps and OpenROAD, sign-off's timer, at +46.2 ps. Inputs
  are read alike (``host_cmd`` into tile 6: +3.1 ps against +2.5 ps).
* The clock trunk before routing. On a routed trial layout, the layout tool's
  placement estimate put the tiles' ``clk`` pins 41 ps early at FF and the
  reference register 24 ps early, and read hold from ``host_cmd`` into tile 6
  at +22.6 ps where the extracted wires give +4.4 ps.

Trial runs
----------

Each trial rebuilt the quadrant from release 1.0's placement with the tile of
release 1.0 and was read by sign-off's ``slack`` check on its routed layout.
Flat timing used sign-off's extraction of the trial. All runs pinned their
thread count; run g2 at five threads and the release candidate at eight gave
the same DEF byte for byte.

===== ============================================================ ======= ================== ======== ==========
Run   Change against the run before                                Hold    Hold at FF,        Setup at Flat setup
                                                                   buffers func / shift       SS       at SS
===== ============================================================ ======= ================== ======== ==========
1.0   release 1.0, rebuilt                                         10,672  +2.5 / +1.2 ps     +41.9    +21.0
x3    hold cells at both repairs, hold alone, ``shift`` first,     10,206  +9.8 / +8.8 ps     +24.5    not run
      outputs as sign-off, margins 20 ps (tree) and 15 ps (global)
x4    the same at 15 and 15 ps                                     9,351   +8.7 / +7.5 ps     -0.7     not run
x5    the same at 25 and 15 ps                                     14,274  +6.3 / +4.9 ps     +12.9    not run
y1    ``func`` first, margins 3 ps (tree) and 15 ps (global)       9,078   +5.3 / +4.1 ps     +41.7    not run
w1    misses only after global routing for ``shift``, 6 ps for     8,756   +5.4 / +4.3 ps     +30.8    not run
      ``func`` with 7 ps more hold uncertainty at the tiles
v1    misses only after global routing, 16 ps at the tiles in both 6,258   +1.3 / +0.0 ps     +43.9    not run
      modes, a setup repair after the hold repair
v2    the same with 17 ps at the tiles and 19 ps at the tree       7,548   +11.8 / +11.8 ps   +44.8    -5.4
rc2   misses only, 16 ps at the tiles, no setup repair after       6,258   +3.9 / +2.9 ps     +37.9    not run
rc3   21 ps at the tiles, ``func`` pass only                       7,195   +6.4 / +5.3 ps     +47.3    -3.4
g1    rc3 with 40 ps more setup uncertainty at the tiles           7,842   +3.4 / +2.1 ps     +63.4    +12.7
rc4   the same with 20 ps                                          7,264   +2.2 / +1.3 ps     +54.6    not run
g2    the same with 55 ps (release 1.1)                            7,127   +3.4 / +2.8 ps     +55.7    +4.5
m1    rc3 with the setup repair after the hold repair              7,165   +7.0 / +5.9 ps     +36.8    -13.4
m2    m1 with 24 ps at the tiles                                   7,397   +9.5 / +8.4 ps     +37.0    -13.9
p1    m2 with the setup of ``host_cmd`` bit 39 guarded by 30 ps    7,528   +12.8 / +12.8 ps   +37.3    -13.0
p2    the same with 45 ps                                          7,460   +10.6 / +10.2 ps   +36.3    -14.3
===== ============================================================ ======= ================== ======== ==========

The counts add up the repairs' logs (RSZ-0032); run g2's is the census of its
routed database. One early reading of a trial was taken before its DEF
was written, read another layout, and is not used here.

What each step showed:

* Freeing the hold cells at both repairs and timing the outputs as sign-off
  does took the outputs' buffers from 2,718 to under 70 in every trial.
* Padding ``shift`` mode first broke functional setup into the tiles (x4,
  -19.3 ps at global routing), since that pass times the functional paths
  against the 10 ns ``scan_clk``. The ``shift`` pass now follows and mends only
  what is left.
* At any hold margin of 0 or more, the repair after global routing also padded
  ends that met it narrowly, for coupling, by 1,000 to 1,500 cells a pass
  (RSZ-9495). That repair now mends misses only, and the paths into the tiles
  get their margin as hold uncertainty at the tiles' ``clk`` pins instead.
* A margin given as hold uncertainty on every path (runs z1 to z3, not in the
  table) doubled the tree repair's cells, to 9,686 and more, and was dropped.
* A setup repair after the hold repair gave some of the padding back on the
  host inputs (v1, and the post-repair sizing of v2).
* Every layout that met +5 ps of hold at the quadrant broke flat setup on
  ``host_cmd`` bits 38 and 39 into ``front.closed`` (rc3, v2, m1, m2, p1, p2).
  The tiles' views read that setup about 50 ps better than flat timing does,
  because they leave the 5% derates out of the paths inside the tile. A guard
  of 40 to 55 ps on setup into the tiles holds flat setup, and then the hold
  of those bits stops at +3.4 ps (``func``) and +2.8 ps (``shift``). That
  target stays open (``tb/pending``), and run g2 is release 1.1's layout.

Release 1.1's layout
--------------------

Run g2 was built again from commit dd8143f at the flow's eight threads and gave
the same routed DEF byte for byte. Its repairs placed these cells (the flow's
logs, ``hold_repair:`` lines):

======================================= ====== =========================================================
Repair                                  Cells  Masters
======================================= ====== =========================================================
Setup after the tree                    81     buffers of BUFx2 to BUFx8 and five gates, hold cells barred
Hold after the tree, ``func``, 18 ps    4,951  HB4 2,520, HB3 1,892, HB2 209, HB1 329, BUFx2 1
Hold after the tree, ``shift``, 15 ps   30     HB1 30
Design after global routing             1,181  BUFx2 564, BUFx3 512, BUFx5 75, BUFx4f 17, others 13
Setup after global routing              21     BUFx2 21, placed for ends that missed hold
Hold after global routing, ``func``     2,125  HB1 1,589, HB2 530, HB3 5, BUFx2 1
Hold after global routing, ``shift``    0
======================================= ====== =========================================================

The layout tool's reading after each step, hold and setup at its own
estimate of the wires (ps): after the tree's functional pass hold +12.6,
after its ``shift`` pass +15.1, with setup -67.1 on the placement's estimate.
At global routing the functional pass began at -8.7 with the tiles'
allowance and ended at -3.7, the ends it could not pad being ``host_cmd``
bits 38 and 39, whose setup the guard held. Setup read -32.8 ps at global
routing and +55.7 ps at sign-off after routing.

The census of the routed layout (``make quadrant-census``):

========================================= ====== ====== ====== ===============
Class                                     Tree   Global All    Release 1.0
========================================= ====== ====== ====== ===============
PHY inputs into the read registers        4,636  204    4,840  6,367
Host inputs into the tiles                1      1,882  1,883  1,126
Tiles into the PHY write registers        0      8      8      275
PHY write registers to the PHY outputs    0      19     19     2,718
Scan                                      343    33     376    104
Configuration and status                  0      0      0      79
Reset                                     1      0      1      3
All                                       4,981  2,146  7,127  10,672
========================================= ====== ====== ====== ===============

The top's own power under the virus workload, by class, from the activity and
TT extraction of a sign-off ``power`` run on the same layout:

==================== ====== ========= ========== ========= ===============
Class                Cells  Internal  Switching  Total     Release 1.0
==================== ====== ========= ========== ========= ===============
Hold buffers         7,127  0.641 mW  0.526 mW   1.168 mW  3.247 mW
Clock tree           358    2.156 mW  2.801 mW   4.958 mW  4.949 mW
Registers            5,850  10.073 mW 0.895 mW   10.970 mW 10.989 mW
Other logic          21,448 2.526 mW  4.258 mW   6.792 mW  5.914 mW
Top's own cells                                  23.889 mW 25.100 mW
==================== ====== ========= ========== ========= ===============

The other logic drew 0.88 mW more. The setup repairs, guarded into the
tiles, used more low-threshold cells (SLVT 828 cells, 2.4% of the top's,
against 0.6%) and sized some host inputs' port buffers up (``input198`` and
``input199`` to BUFx6f). That class was not broken down further. The quadrant, with its
eight tiles at 13.84 mW each, draws 134.62 mW against release 1.0's 135.83 mW.

Release run
-----------

``make signoff SIGNOFF_JOBS=12`` ran on a fresh clone of commit c6535c6 beside the locked
limits, with an empty home folder and a bare ``PATH``, on 2026-12-21 and 22, in 121.1 minutes.
Its prerequisite check found all 12 items, and its 9 steps passed. The routed DEFs equal tile
run 16's and run g2's byte for byte. ``make views`` (2.2 minutes) and its four checks
(15.8 minutes) passed in the same clone, beside the quadrant's sign-off. ``.ci/run`` on
another fresh clone of c6535c6 with an empty home folder passed 10 of 10 steps in 13 minutes.
The excerpt is ``runs/release_1_1_signoff.txt``.

===================================================== ================ ================
Target                                                Release 1.0      Release 1.1
===================================================== ================ ================
Tile sign-off                                         PASS, 28 checks  PASS, 28 checks
Quadrant sign-off                                     PASS, 30 checks  OPEN: 29 checks
                                                                       pass, ``goals``
                                                                       fails on hold
Hold at FF, quadrant, ``func`` / ``shift``            +2.5 / +1.2 ps   +3.4 / +2.8 ps
Hold at SS, quadrant                                  +29.8 ps         +36.3 ps
Setup at SS, quadrant                                 +41.9 ps         +55.7 ps
Flat hold at FF, ``func`` / ``shift``                 +4.8 / +4.8 ps   +7.7 / +7.0 ps
Flat setup at SS                                      +21.0 ps         +4.5 ps
Top hold buffers                                      10,672           7,127
Top cells, placed                                     38,473           34,783
Quadrant power under the virus workload               135.83 mW        134.62 mW
Quadrant cell area                                    4,577.0 um2      4,306.8 um2
Clock slew, worst at TT                               43.0 ps          48.7 ps
IR drop, quadrant, VDD / VSS                          1.535 / 1.279%   1.549 / 1.277%
Combined IR at 1.2 times, VDD / VSS                   2.296 / 2.015%   2.313 / 2.012%
SLVT share, quadrant                                  0.6%             2.4%
Top's registers' latency, SS / FF                     643.2 / 417.6 ps 642.6 / 417.3 ps
===================================================== ================ ================

Every check of sign-off passed at both levels, ``record`` on 19 of the tile's figures and 20
of the quadrant's, against the figures renewed with ``--record`` on the same layout before the
run (sizes, routing, power and slack). The quadrant's ``goals`` check failed on
``hold_slack_ns`` alone, which ``tb/pending`` lists, so the quadrant reads SIGNOFF OPEN. Flat
timing, with its hold target of +5 ps, the scan shift simulation, the four-state reset check,
the layout reports with the census and its limit of 8,000, the bump comparison, the
utilization band and the combined IR passed, each with its bad case.

What the run left out, or did not meet:

* Hold at FF at the quadrant, +5 ps in both modes, is not met (+3.4 ps and +2.8 ps).
* The typical-corner views are written and compared with the layout's own timing, but not
  signed off.
* The sign-off command's DRC ran on 44 of the tile's 216 windows and 377 of the quadrant's
  1,885, as it draws them, the same counts as in release 1.0.
