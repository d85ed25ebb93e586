Release 1.0
===========

Release 1.0 is commit 82ec258: tile run 16 and quadrant run 18. It was cut from a fresh clone of
that commit, made beside the locked limits so that the sign-off command's ``lock`` check could
compare them, with an empty home folder and a bare ``PATH``.

What was run
------------

====================================================================== =============== ==========
Step                                                                   Wall time       Result
====================================================================== =============== ==========
``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``                123.8 min       9 of 9 steps pass
``make views``, started once the quadrant's layout step had finished   1.9 min         pass, 30 files
``make views-check views-check-bad views-sdc-check views-sdc-check-bad`` 13.7 min      pass
``make views`` and the four checks again after ``make signoff``        1.3 min         up to date, pass
====================================================================== =============== ==========

The views ran beside the quadrant's sign-off, in the same clone, to save time; they read only the
routed layouts, which the sign-off step does not change. No step failed. ``make ci`` on another
fresh clone of the same commit, with an empty home folder, passed 10 of 10 steps in 18 minutes
while the release run was going.

Results
-------

Both levels gave SIGNOFF PASS: the tile with 27 checks passed, the quadrant with 29, and neither
with a pending row (``runs/signoff_end_to_end.txt``). Flat timing, the scan shift simulation,
the four-state reset check, the layout reports, the bump comparison, the utilization band and
the combined IR passed, each with its bad case. The main figures:

================================================ ==========================================
Figure                                           Release run
================================================ ==========================================
Tile setup at SS, hold at FF (sign-off)          +20.4 ps, +8.8 ps
Quadrant setup at SS (sign-off)                  +41.9 ps
Quadrant hold at FF, func / shift (sign-off)     +2.5 ps / +1.2 ps, ``host_cmd[279]`` into
                                                 tile 6
Flat timing, setup SS / hold FF, both modes      +21.0 ps / +4.8 ps
IR, tile / quadrant, VDD                         0.379% / 1.535%
IR, tile / quadrant, VSS                         0.400% / 1.279%
Combined IR at 1.2 times, VDD / VSS              2.296% / 2.015% (limit 3%)
Power under the virus workload                   tile 13.84 mW, quadrant 135.83 mW
Dies                                             tile 19,535 um2, quadrant 185,470 um2
Cells placed, tile / quadrant                    41,933 / 38,473
SLVT share, tile / quadrant                      1.5% / 0.6%
================================================ ==========================================

The routed quadrant's DEF of the release run equals, byte for byte, the one that quadrant run 18
made in the working tree before the commit.

What the run left out
---------------------

``--record`` wrote the run's figures to ``runs/signoff.csv``, which is committed after the run, so
the ``record`` check of both levels was not applicable in it; the quadrant's figures had changed
from run 15's. After the figures were committed, the quadrant's ``design``, ``bench``, ``size``,
``routing``, ``power``, ``slack`` and ``record`` checks were run alone in the release clone,
without ``--record``: ``record`` passed 12 of 12 items, on the 12 figures that those checks give;
the other six (die, core and cell area, timed and excepted endpoints, exceptions and maximum
delays) were not compared, and the tile's record was not run. The tile's recorded figures are the
same as before the release run. A full ``make signoff`` without ``--record`` was run afterwards on
05ce824, with the same layouts, and ``record`` passed at both levels
(``runs/closing_signoff.rst``). The sign-off command's DRC ran on 44 of the tile's 216 windows and
377 of the quadrant's 1,885, as it draws them, and judged no marker in the 16 rules that stock
blocks break too.