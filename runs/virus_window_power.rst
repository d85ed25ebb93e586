Tile power in the virus window
==============================

Until commit 347bf48 the tile's sign-off configuration had no ``[power]`` table, so sign-off took
the tile's power from the whole ``+test=workload`` run (6,311.64 ns): the fill of the read set, the
full-rate stretch for the throughput figure, the virus window and the stretch of masked writes
alone, with the idle waits between them. The quadrant's configurations already took the top's
power in the virus window alone (``virus_start_ns`` 2,090.2 to ``virus_end_ns`` 3,764.6 ns), but
drew at each tile the tile's whole-run figure. The tile's 13.91 mW, its IR drop, the tiles' current
in the quadrant's IR analysis, the combined figure and the quadrant's power were therefore not
figures of the virus. From 347bf48 the tile's configuration takes its power in the same window as
the quadrant's, as the specification's Power section requires. No RTL, constraint, testbench or
layout changed: release 1.2's layouts rebuild byte for byte and release 1.3's ECO runs on them as
before.

Runs
----

============== ============================================================================
Run            What
============== ============================================================================
w1 (working)   ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in the working tree at
               347bf48 from an empty build folder: renewed the rows of ``runs/signoff.csv``
               (committed in f3f373b). 17 steps passed, ``views-model-compare`` and
               ``eco-views-model-compare`` were the listed misses, and the quadrant's and the
               ECO's sign-offs failed on the power goal alone (not yet listed then).
release        ``make signoff SIGNOFF_JOBS=12`` on a fresh clone of f3f373b, empty home folder,
               bare PATH, 196 minutes (``runs/virus_window_signoff.txt``): 19 of 21 steps pass,
               two listed view misses; tile SIGNOFF PASS, quadrant and ECO SIGNOFF OPEN on
               the power goal alone, ``record`` compared at all three; power, IR and
               combined figures equal w1's.
============== ============================================================================

Figures
-------

From w1. Power is sign-off's, at TT, from the workload
run's activity in the virus window (1,674.4 ns).

=============================================== ===================== =====================
Figure                                          Whole run (release    Virus window (w1)
                                                1.2's release run)
=============================================== ===================== =====================
Tile power                                      13.91 mW              16.57 mW
Tile power: internal / switching / leakage      -                     9.11 / 7.44 / 0.02 mW
Tile clock network power                        -                     5.92 mW
Tile IR drop, VDD                               0.412%                0.459% (3.21 mV)
Tile IR drop, VSS                               0.381%                0.437% (3.06 mV)
Quadrant power (release 1.2's layout)           134.70 mW             156.02 mW
Top's own cells                                 23.42 mW              23.42 mW (unchanged)
Quadrant IR drop, VDD                           1.493%                1.637% (11.5 mV)
Quadrant IR drop, VSS                           1.283%                1.523% (10.7 mV)
Combined at 1.2 times, VDD / VSS                2.286 / 1.997%        2.515 / 2.353%
ECO's quadrant power (release 1.3)              134.72 mW             156.04 mW
ECO's IR drop, VDD / VSS                        1.493 / 1.283%        1.637 / 1.523%
ECO's combined at 1.2 times, VDD / VSS          2.286 / 1.997%        2.516 / 2.353%
=============================================== ===================== =====================

The tile's worst drops are at clock leaf buffers, as before: VDD at ``clkbuf_leaf_82`` at (104.3,
106.1) um in the north band beside the keep-out's west edge, VSS at ``clkbuf_leaf_9`` at (55.7,
62.1) um. The tile draws 19% more in the window than over the whole run, and its drops rose by
11% (VDD) and 15% (VSS). The quadrant's worst VDD point moved from a leaf of
tile 5's bank tree (1.493%) to tile 3's centre node at (622.2, 64.6) um, since the tiles' current
rose by 2.67 mW each and the top's did not; the worst VSS point is tile 1's centre node, as before.
``make quadrant-power-classes`` gave the top's own cells 23.424 mW, equal to sign-off's quadrant
less eight tiles of 16.57 mW.

Against the targets
-------------------

* Tile 0.5%: met, 0.459% VDD and 0.437% VSS (margin 0.29 mV on VDD).
* Quadrant 2.0%: met, 1.637% VDD and 1.523% VSS, for both release 1.2's quadrant and the ECO.
* Combined 3% per rail at 1.2 times: met, 2.516% VDD and 2.353% VSS at the most (the ECO).
* No share was missed, so no new layout or ECO was made.
* Power goal of at most 135.82 mW (release 1.1's, below release 1.0's 135.83 mW, which took the
  tiles over the whole run): missed by the quadrant (156.02 mW) and the ECO (156.04 mW) with the
  layout unchanged, only because the tiles are now measured in the window. Listed in ``tb/pending``
  with both figures; the goal is not changed. The quadrant's and the ECO's sign-offs are therefore
  SIGNOFF OPEN, not PASS.

The IR maps in ``runs/`` (``ecc_tile_*_ir.svg``, ``ecc_quadrant_*_ir.svg``,
``ecc_quadrant_eco1_*_ir.svg``) are drawn by ``flow/ir_map.py`` from the release run of 930b305,
whose drops equal w1's (``runs/plain_python_release.rst``).
