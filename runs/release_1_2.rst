Release 1.2: timing views against flat timing
=============================================

Release 1.1 (c6535c6) left hold at FF at the quadrant at +3.4 ps in ``func`` and +2.8 ps in
``shift`` mode on sign-off's reading, and flat setup at SS at +4.5 ps, because the tiles' views
read the paths into a tile better than flat timing and the repairs and constraints carried
allowances for it. This release writes views whose check tables count each level's derates,
compares them with flat timing pin by pin, derives the allowances again from that comparison, and
moves the padding of three tile inputs behind the fork inside the tile.

The comparison on release 1.1's layouts
---------------------------------------

``flow/pin_timing.tcl`` read tile run 16 and quadrant run g2 twice in each mode and corner, with
the tiles as their views and flat, both on sign-off's extraction, and twice more flat with the
tiles' derates taken off (every cell and net, or the clock trees alone). ``flow/compare_views.py``
lists every pin and edge; its output is ``runs/release_1_2_compare_r11.txt``. Positive figures
read the view better than flat timing (ps):

=================================== ============== ============== ==============
Class                               Setup at SS    Hold at SS     Hold at FF
=================================== ============== ============== ==============
``host_cmd`` bits 38 and 39         +21.1 to +23.1 +18.2 to +20.8 +10.5 to +11.3
``host_cmd`` bits 0 to 37           +11.8 to +21.2 +17.0 to +24.5 +9.8 to +13.0
``host_wr_data``, ``host_wr_mask``  +11.1 to +25.7 +11.8 to +27.7 +7.5 to +14.1
PHY read data in                    +8.1 to +39.8  +11.5 to +29.7 +6.9 to +14.9
Configuration in                    +4.8 to +18.0  +17.6 to +28.0 +8.8 to +16.1
Outputs to the host                 -8.9 to +0.1   -0.5 to +8.0   -0.7 to +2.6
Outputs to the PHY write registers  -12.8 to +0.4  -0.8 to +11.5  -0.9 to +4.5
=================================== ============== ============== ==============

The shift mode read within 1.2 ps of ``func``. The breakdown assigns each difference over 2 ps:

* Derates inside the tile: the 5% on the tile's insertion gave 9.3 to 11.0 ps at SS and 5.7 to
  6.5 ps at FF on every input, and the 5% on the path inside the tile the rest of the derate, up
  to 27.4 ps at SS on ``phy_rd_cw[37]``. On bits 38 and 39 the derates made 23.9 to 24.7 ps of
  setup. The 50.7 ps of trial rc3 is not reproduced on these layouts: there a hold buffer's slow
  edge fed the same pins.
* Extraction: the views were timed on the layout tool's own extraction, flat timing on
  sign-off's. With derated views, flat timing on the layout tool's extraction left hold at FF
  within -0.8 to +2.2 ps (``csr_rsp_data`` +5.5 ps), where sign-off's extraction gave up to
  +6.2 ps.
* Load: the view lumps each pin's net inside the tile into its pin capacitance, and the top's
  driver sees that lump where flat timing sees the wire's resistance. On ``host_wr_data[232]`` of
  tile 2 the top's BUFx2 took 20.9 ps in the view and 18.9 ps flat. The tiles' ``clk`` pins load
  the taps the same way, which moved the top's registers and with them the port budgets' reference
  by 0.3 ps at FF and 0.6 ps at SS.
* Outputs: with the tiles' derates off, flat timing and the view's early delay arcs, which the
  parent derates, agree within a few ps; the hold at SS of ``phy_wr_cw`` read up to 11.5 ps
  better, from extraction as above.

The timing-model writer
-----------------------

Its output holds 8 by 8 setup and hold tables (clock pin's transition by the input's), delay arcs
by clock transition and load with an early arc for hold, and six combinational arcs. A session with
derates (tile run 16, FF) changed 47,536 lines of the view: the installed writer keeps derates and
applies them to the delay arcs too. ``flow/view_checks.tcl`` measures the tables in a derated
session instead, and the writer's derated tables agree with it within -5.6 to +1.8 ps; measured
without derates, it gives the writer's plain tables within -1.2 to +5.4 ps (mean +0.07 ps; 3,970 of
168,960 points more than 0.5 ps apart, the largest on ``csr_rsp_data[8]`` setup, not explained).

Trial runs
----------

The tile was built three times, each signed off in part or in full, and the quadrant twice.

===== ========================================================== ========= ========= ========
Tile  Change                                                     Setup SS  Hold FF   Util.
===== ========================================================== ========= ========= ========
16    release 1.1                                                +18.1     +8.9      52.5%
r1    bits 38, 39 kept nets and -50 ps minimum input delay       not read  not read  not read
r2    the same at -30 ps                                         +31.9     +7.8      52.5%
r3    r2 with ``host_rd_ready`` too                              +25.3     +9.7      52.5%
===== ========================================================== ========= ========= ========

(the layout tool's reading after routing, ps; r1 was read only on the paths of bits 38 and 39,
and its folder was later built again from r3's inputs, which gave r3's figures.) In r1, 30 ps took the padding off the port's net
but also padded the long branches: setup in the tile from bit 38 into ``command_space`` fell from
+44.1 to +26.7 ps. In r2 the long branches kept 25 ps or more of hold at FF unpadded and their
setup in the tile rose to +84.1 (``front.closed``) and +87.4 ps (``command_space``).
``host_rd_ready`` was the quadrant's worst hold in q1; in r3 its short branches (credit and count
registers) gained 10 ps and its long branch (clock-gate enables) kept its setup.

===== ===================================================== ======= ============= ======= =======
Run   Change                                                Hold    Hold FF,      Flat    Flat
                                                            buffers func / shift  setup   hold
===== ===================================================== ======= ============= ======= =======
g2    release 1.1                                           7,127   +3.4 / +2.8   +4.5    +7.0
q1    tile r2 with derated views, 15 ps at the tiles' pins, 7,157   +3.7 / +2.1   +12.5   +9.1
      guard 23 ps
q2    tile r3, 14 ps hold and 27 ps setup uncertainty at    6,754   +7.5 / +6.0   +29.9   +8.1
      the tiles' pins, guard 26 ps
===== ===================================================== ======= ============= ======= =======

In q1 sign-off read setup into tile 3 at +40.1 ps and flat timing at +12.5 ps on the same pin: the
hold uncertainty that the constraints set on the tiles' ``clk`` pins replaced the clock's 27 ps of
setup uncertainty there, so sign-off's setup figure into the tiles had been 27 ps optimistic since
release 1.0 (release 1.1's +55.7 ps among them). The pins now repeat the clock's setup
uncertainty, and q2's sign-off reads +30.8 ps against flat timing's +29.9 ps.

Allowances
----------

=========================================== ======= ======= ==========================================
Allowance                                   1.1     1.2     Derivation
=========================================== ======= ======= ==========================================
Hold uncertainty over the clock's at the    14 ps   6 ps    largest hold optimism at FF of the tiles'
tiles' ``clk`` pins                                         views on any input: 5.6 ps (q1), 5.3 ps
                                                            (q2), both ``csr_rsp_data``
Setup guard into the tiles in the repairs   55 ps   26 ps   views' setup optimism on inputs 0 ps (q1,
                                                            q2), flat setup target 15 ps, and 11 ps
                                                            by which flat setup came out under the
                                                            guard after routing (q1)
Hold allowance at the tiles in the repair   21 ps   21 ps   not derived again: the layout tool's
after global routing                                        estimate of the trunk before routing is
                                                            not fixed (release 1.0's figure)
=========================================== ======= ======= ==========================================

The views against flat timing on release 1.2's layouts
-------------------------------------------------------

On tile r3 and quadrant q2 (``runs/release_1_2_first_compare.txt``), ``func`` mode:

=================================== ============== ============== ==============
Class                               Setup at SS    Hold at SS     Hold at FF
=================================== ============== ============== ==============
``host_cmd`` bits 38 and 39         -1.6 to -1.0   -0.5 to +0.2   +0.1 to +0.4
``host_cmd`` bits 0 to 37           -1.8 to -1.0   -0.5 to +0.3   +0.1 to +0.5
``host_wr_data``, ``host_wr_mask``  -2.9 to -1.0   -0.5 to +0.9   +0.1 to +1.0
PHY read data in                    -2.3 to -0.1   +0.3 to +1.8   +0.3 to +1.3
Configuration in                    -11.7 to -0.2  +0.3 to +7.2   +0.4 to +5.3
Outputs to the host                 -0.1 to +1.5   -0.4 to +1.0   -0.7 to +0.1
Outputs to the PHY write registers  -0.9 to +0.8   -1.0 to +0.5   -0.8 to +0.0
=================================== ============== ============== ==============

13,106 of 104,768 items fail the limits: hold read up to 7.2 ps better (the configuration inputs,
whose nets inside the tile are the longest, 11 fF) and 0.5 to 1.8 ps better on many data inputs,
and setup of ``csr_rsp_valid`` up to 11.7 ps worse. The rest is the lumped pin load above. A probe
that set the minimum capacitance of ``csr_rsp_data[4]`` to 2 fF, which the timer takes for hold,
moved its hold reading from 4.5 ps better than flat timing to 9.8 ps worse: the lever works, but
an effective capacitance depends on the driver, which the view cannot know. The target stays
open. The quadrant's hand-off views, read in the integrator's context
(``constraints/ecc_quadrant_context.sdc``), come within -2.9 to +1.4 ps of flat timing at every
port (``runs/release_1_2_first_compare_model.txt``); 9,802 of 76,854 items read more than 0.5 ps better.

The top against release 1.1
---------------------------

On quadrant q2 (``flow/report_cells.py``, ``make quadrant-latency`` and
``make quadrant-power-classes`` with the activity and TT extraction of a sign-off ``power`` run on
the same layout):

======================================= ================ ================
Figure                                  Release 1.1 (g2) Release 1.2 (q2)
======================================= ================ ================
Top cells, placed                       34,783           34,809
SLVT share, top                         2.4%             0.9%
Top's registers' latency, SS / FF       642.6 / 417.3 ps 622.0 / 405.4 ps
Hold buffers, tree / global route       4,981 / 2,146    4,714 / 2,040
Power: hold buffers                     1.168 mW         1.129 mW
Power: clock tree                       4.958 mW         4.855 mW
Power: registers                        10.970 mW        11.001 mW
Power: other logic                      6.792 mW         6.687 mW
Power: top's own cells                  23.889 mW        23.672 mW
======================================= ================ ================

The latency fell by 20.6 ps at SS with the same trunk and settings; its breakdown puts 84.6 ps in
the ``mclk`` port buffer and the mux at SS, and the cause of the change was not traced. The setup guard of 26 ps in place of 55 ps let the repairs leave more of the top
in RVT.

The third attempt: port buffers at the tiles' pins
-------------------------------------------------

The first release run (below) left the views' limits missed, with the pins' lumped load as the
cause. Its tile's input buffers stood up to 68 um from their pins (``csr_rsp_data[4]``: pin at
y = 0.04 um, buffer at 68.6 um), and the clock port's net ran 56 to 64 um from the ``clk`` pin to the
tree's root buffer. A view gives such a net as one pin capacitance, while flat timing gives the
top's driver its resistance and capacitance. The third attempt shortens those nets instead of
modelling them: after global placement every port buffer moves to its pin and the legaliser gives it
the nearest free site (``flow/port_buffers.tcl``), and ahead of the tree the ``clk`` pin gets a
BUFx12f beside it, fixed, behind which the tree is built (``flow/clock_port_buffer.tcl``). The plan
check holds every port's first cell within 5 um of its pin (``PORT_BUFFER_REACH``); tile r3's DEF
fails it (496 of 1,318 beyond 5 um).

Trials, each read by sign-off's ``slack`` and ``electrical`` checks on its own layout, and by flat
timing and the views' comparison where stated (ps; tiles' readings are the tile alone):

===== ===================================================== ======== ======== =========================
Tile  Change                                                Setup SS Hold FF  Views against flat timing
===== ===================================================== ======== ======== =========================
r3    release 1.2's first tile                              +28.6    +9.2     up to +7.2 better (q2)
s1    port buffers at their pins                            +32.2    +7.1     up to +1.0 better (q2)
s2    s1 and a buffer at the ``clk`` pin                    +39.6    +9.3     -1.0 to +0.2, pass (t2
                                                                              to t6)
===== ===================================================== ======== ======== =========================

On s1 the configuration inputs came to +0.3 to +0.9 ps from +7.2 ps, and ``csr_rsp_valid``'s setup
to -0.9 from -11.7 ps; hold at FF still read 0.7 to 1.0 ps better on every host input, from the
``clk`` net's load, which s2 removed. s2 keeps the tile's outline, utilization (52.4%), IR drop and
SLVT share in their limits; its full sign-off passed with ``--record``.

===== ===================================================== ========= ========= ====== ======= ======
Run   Change (tile s1 for t1, s2 for the others)            Sign-off  Hold FF,  Flat   Flat    Hold
                                                            setup SS  func /    setup  hold FF buffers
                                                                      shift
===== ===================================================== ========= ========= ====== ======= ======
t1    trunk without its rule of double width and spacing    +16.3     +9.3/+9.7 not    not     not
                                                                                read   read    read
t2    the same                                              +16.7     +8.4/+7.1 +13.9  +9.3    not
                                                            (slew                              read
                                                            fails)
t3    the trunk's rule kept, as in q2                       +27.5     +6.8/+5.3 +25.0  +9.3    not
                                                            (slew                              read
                                                            fails)
t4    t3 and a last slew repair with ``scan_en`` free       +26.5     +7.7/+6.5 +25.0  +9.3    not
                                                                                               read
t5    t4, 9 ps hold at the tiles' pins, allowance 22 ps     +33.8     +7.9/+7.2 +32.7  +9.3    6,236
t6    t5 with the allowance at 30 ps                        +28.1     +6.8/+5.4 +26.8  +8.4    7,242
===== ===================================================== ========= ========= ====== ======= ======

(hold buffers: the hold repairs' cells after the tree and after global routing, from the repairs'
logs.)

* The trunk's rule (t1, t2). After q2 the layout tool's clock at tile 5's ``clk`` pin, after global
  routing, came 23.8 ps earlier at FF than sign-off's extraction put it, while the router had built
  every trunk segment at the default width: the estimate priced a rule that the wires do not have.
  Without the rule, in t2, the setup repair after global routing read setup into the tiles at
  -36 ps under the guard, ended worse than it began and was taken back by the layout tool; the top
  then drove ``host_wr_valid`` into the tiles with a BUFx2 and a 20 ps edge at the pin (10 ps in
  t4), and flat setup came to +13.9 ps, under the target. Hold at the tiles' inputs after global
  routing still read up to 16.7 ps better than after routing on the pins that it read within 60 ps,
  against 16.9 ps in t4 with the rule: the rule was not the cause of the estimate's error. The
  rule stays, and the cause is not found.
* The slew of the scan enable (t2, t3). Both modes hold ``scan_en`` constant, so the timer gives
  its tree no transition, and the setup repair after global routing, which sizes every cell for
  slack and area together, shrank one of its buffers to a BUFx2 driving 37 scan enables and 47 fF,
  which sign-off read at 351 ps against the 320 ps limit at SS. With the case analysis taken off
  ``scan_en`` for a last design repair (312 to 314 cells), t4 to t6 pass.
* The hold uncertainty at the tiles' pins (t5). On t4 the tiles' fast view read hold at most
  0.1 ps better than flat timing on any input, so the 6 ps over the clock's 8 ps came down to 1 ps,
  which covers the comparison's limit of 0.5 ps.
* The repair's hold allowance (t5, t6). ``make quadrant-grt-hold`` reads hold at every tile input
  after global routing and compares it with the routed reading pin by pin: t4's global routing read
  10,534 of 10,544 pins and edges better, by up to 24.8 ps (``scan_in[6]`` of tile 6), t5's by up to
  22.3 ps and t6's by up to 22.7 ps. The allowance is the 5 ps that sign-off is to keep plus the
  largest difference of any single pin and edge, 30 ps. In t5, at 22 ps, it falls short of what
  that layout needs (28 ps) and the check fails; t6, at 30 ps, passes. The larger allowance cost
  1,006 more hold cells at global routing and did not lift the worst hold (``host_cmd_valid`` into
  tile 0, +7.9 ps in t5 and +6.8 ps in t6 at FF in ``func``): that pin's padding is bounded by the
  setup guard. Release 1.2 is cut from t6's settings.
* The quadrant's hand-off views (t4, t6) read between 2.5 ps worse and 0.7 ps better than flat
  timing at its ports on t4, and between 3.6 ps worse and 1.2 ps better on t6 (``scan_en`` hold at
  FF), with 365 and 268 of 76,854 items more than 0.5 ps better, most of them PHY read data setup at
  +0.5 ps. Their cause was not traced; the quadrant's own port buffers stand within 6.1 um of their
  pins on the PHY side and up to 86 um on ``rst_n`` and the scan ports.

First release run (d097cf7)
---------------------------

``make signoff SIGNOFF_JOBS=12`` ran on a fresh clone of commit d097cf7 beside the locked limits,
with an empty home folder and a bare ``PATH``, on 2026-12-22 from 05:04 to 06:58 UTC (113.4
minutes). Its prerequisite check found all 12 items; 11 of its 13 steps passed, and
``views-compare`` and ``views-model-compare`` failed as the listed misses of ``tb/pending``. The
routed DEFs and the tile's three views equal tile trial r3's and quadrant trial q2's byte for byte.
The excerpt is ``runs/release_1_2_first_signoff.txt``.

=================================================== ================ ================
Target                                              Release 1.1      Release 1.2
=================================================== ================ ================
Tile sign-off                                       PASS, 28 checks  PASS, 28 checks
Quadrant sign-off                                   OPEN, 29 of 30   PASS, 30 checks
Hold at FF, quadrant, ``func`` / ``shift``          +3.4 / +2.8 ps   +7.5 / +6.0 ps
Setup at SS, quadrant                               +55.7 ps         +30.8 ps
Flat hold at FF, ``func`` / ``shift``               +7.7 / +7.0 ps   +9.1 / +8.1 ps
Flat setup at SS                                    +4.5 ps          +29.9 ps
Top hold buffers                                    7,127            6,754
Quadrant power under the virus workload             134.62 mW        133.48 mW
Tile power                                          13.84 mW         13.73 mW
Clock slew, worst at TT                             48.7 ps          34.1 ps
IR drop, tile, VDD / VSS                            0.379 / 0.400%   0.455 / 0.377%
IR drop, quadrant, VDD / VSS                        1.549 / 1.277%   1.759 / 1.267%
Combined IR at 1.2 times, VDD / VSS                 2.313 / 2.012%   2.657 / 1.973%
SLVT share, tile / quadrant                         1.5 / 2.4%       2.3 / 0.9%
=================================================== ================ ================

``record`` passed on the tile's and the quadrant's figures, renewed with ``--record`` on the same
layouts before the run (the tile's full sign-off of r3, and the quadrant's size, placement,
routing, power, slack and levels on q2). The views check failed at d097cf7 on 20 of 40 checks a
corner, because it still timed the quadrant's ports on the layout tool's extraction while the views
read sign-off's; with 7e4152d and 0b0ade1 checked out in the same clone, ``make views`` (30 files)
and its four checks passed.

What the run left out, or did not meet:

* The views' limit of 0.5 ps of optimism a pin and edge, at both levels (listed misses).
* The repair's 21 ps hold allowance after global routing, not derived again.
* The quadrant's drop on VDD rose by 0.21 points, with its worst point at a bank leaf buffer over
  tile 1; the cause was not traced. The tile's SLVT share rose from 1.5% to 2.3%. Both stay within
  their limits.
* The typical views are written and compared with the layout, not signed off.

Release run
-----------

Release 1.2 is cut again from commit d05170a, with tile trial s2 and quadrant trial t6's settings.
``make signoff SIGNOFF_JOBS=12`` ran on a fresh clone of it beside the locked limits, with an empty
home folder and a bare ``PATH``, on 2026-12-22 from 15:25 to 16:26 UTC (61 minutes). Its
prerequisite check found all 12 items; 12 of its 13 steps passed, and ``views-model-compare``
failed as the listed miss of ``tb/pending``. The routed DEFs and the tile's three views equal tile
trial s2's and quadrant trial t6's byte for byte. ``record`` passed on both levels' figures, renewed
with ``--record`` on s2 (the tile's full sign-off) and t6 (the quadrant's size, placement, routing,
power, slack and levels) before the run. The excerpt is ``runs/release_1_2_signoff.txt``, and the
comparisons are ``runs/release_1_2_compare.txt`` and ``runs/release_1_2_compare_model.txt``.

After the run, a picture target started from the working tree with its work folders pointed at the
clone's build folder found no synthesis there and cleared the clone's flow results, the databases
and GDS of both levels. ``make views`` then remade both layouts in the same clone from d05170a's
files, their routed DEFs equal the release run's byte for byte, and it and its four checks passed
(30 files; the views check at slow, typical and fast, its bad case, the constraint views' check on
six cases and its bad case; 13 minutes).

=================================================== ================ ================ ================
Target                                              Release 1.1      First cut        Release 1.2
                                                                     (d097cf7)        (d05170a)
=================================================== ================ ================ ================
Tile sign-off                                       PASS, 28 checks  PASS, 28 checks  PASS, 28 checks
Quadrant sign-off                                   OPEN, 29 of 30   PASS, 30 checks  PASS, 30 checks
Tiles' views against flat timing                    up to +39.8 ps   up to +7.2 ps    -1.0 to +0.2 ps,
                                                                                      pass
Quadrant's hand-off views against flat timing       not compared     -2.9 to +1.4 ps  -3.6 to +1.2 ps
Hold at FF, quadrant, ``func`` / ``shift``          +3.4 / +2.8 ps   +7.5 / +6.0 ps   +6.8 / +5.4 ps
Setup at SS, quadrant                               +55.7 ps         +30.8 ps         +28.1 ps
Flat hold at FF, ``func`` / ``shift``               +7.7 / +7.0 ps   +9.1 / +8.1 ps   +8.4 / +7.4 ps
Flat setup at SS                                    +4.5 ps          +29.9 ps         +26.8 ps
Top hold buffers, tree / global route               4,981 / 2,146    4,714 / 2,040    4,785 / 2,480
Top cells, placed                                   34,783           34,809           34,948
Top's registers' latency, SS / FF                   642.6 / 417.3 ps 622.0 / 405.4 ps 655.0 / 425.7 ps
Power: hold buffers                                 1.168 mW         1.129 mW         1.167 mW
Power: clock tree                                   4.958 mW         4.855 mW         4.597 mW
Power: registers                                    10.970 mW        11.001 mW        10.967 mW
Power: other logic                                  6.792 mW         6.687 mW         6.693 mW
Power: top's own cells                              23.889 mW        23.672 mW        23.424 mW
Quadrant power under the virus workload             134.62 mW        133.48 mW        134.70 mW
Tile power                                          13.84 mW         13.73 mW         13.91 mW
Clock slew, worst at TT                             48.7 ps          34.1 ps          48.8 ps
IR drop, tile, VDD / VSS                            0.379 / 0.400%   0.455 / 0.377%   0.412 / 0.381%
IR drop, quadrant, VDD / VSS                        1.549 / 1.277%   1.759 / 1.267%   1.493 / 1.283%
Combined IR at 1.2 times, VDD / VSS                 2.313 / 2.012%   2.657 / 1.973%   2.286 / 1.997%
SLVT share, tile / quadrant                         1.5 / 2.4%       2.3 / 0.9%       1.8 / 1.3%
=================================================== ================ ================ ================

What the run left out, or did not meet:

* The quadrant's hand-off views' limit of 0.5 ps of optimism, on 268 of 76,854 items (the listed
  miss), after three attempts: the first cut's derated views, the tile's port buffers at its pins,
  and the quadrant's slew repair and allowances in t4 to t6, none aimed at the model alone. Its
  cause is not traced.
* Quadrant power rose by 1.22 mW over the first cut: the eight tiles draw 1.47 mW more (13.91 mW
  against 13.73 mW each, with the clock buffer at the pin and the port buffers moved) and the top's
  own cells 0.25 mW less. At 134.70 mW it is 0.08 mW over release 1.1's 134.62 mW, and within the
  target of below 135.83 mW.
* The quadrant's clock slew rose from 34.1 to 48.8 ps (on a lock-up latch's clock pin, limit 60 ps);
  not traced.
* The typical views are written and compared with the layout, not signed off.
