Closing sign-off run
====================

The release run of 82ec258 wrote its figures to ``runs/signoff.csv`` with ``--record``, so its
``record`` check did not compare them. This run is the one ``make signoff`` without ``--record``
that compares them, on a fresh clone of commit 05ce824, made beside the locked limits so that the
sign-off command's ``lock`` check could compare them, with an empty home folder and a bare
``PATH``, on 2026-12-21.

What changed since release 1.0
------------------------------

Between 82ec258 and 05ce824 only documents, run records and the way eleven report, picture and
view scripts read the kit's libraries changed: the one-corner Liberty and LEF reading now stands
once, in ``flow/libraries.tcl`` (commits bfa1535 and 05ce824). Before the commit, each of those
scripts was run from the old and the new tree on the working layouts of tile run 16 and quadrant
run 18, and gave the same views, constraints, port tables and pictures byte for byte. No input of
synthesis or layout changed. The routed DEFs of both levels in this run equal, byte for byte,
those of tile run 16 and quadrant run 18 in the working tree.

What was run
------------

======================================================================= ============ ==================
Step                                                                    Wall time    Result
======================================================================= ============ ==================
``make signoff SIGNOFF_JOBS=12``                                        126.8 min    9 of 9 steps pass
``make views``, once the quadrant's layout step had finished             2.6 min     pass, 30 files
``make views-check views-check-bad views-sdc-check views-sdc-check-bad`` 17.5 min    pass
``.ci/run`` on another fresh clone of 05ce824, empty home folder         15 min      10 of 10 steps pass
======================================================================= ============ ==================

The views and their checks ran beside the quadrant's sign-off, in the same clone, and the CI run
beside the tile's layout and sign-off; the sign-off command's and the layout tool's thread counts
are pinned, so the load changed only the wall times.

Results
-------

Both levels gave SIGNOFF PASS with no pending row: the tile with 28 checks passed, the quadrant
with 30. ``record`` passed at both levels, on 19 of the tile's figures and 20 of the quadrant's,
against the rows committed after the release run. Flat timing (setup +21.0 ps, hold +4.8 ps in
both modes), the scan shift simulation, the four-state reset check, the layout reports, the bump
comparison, the utilization band and the combined IR (2.296% VDD, 2.015% VSS at 1.2 times)
passed, each with its bad case. Every figure equals the release run's; the excerpt is
``runs/closing_signoff.txt``.

What the run left out
---------------------

The typical-corner views were written and compared with the layout's own timing by
``views-check``; the sign-off command times the slow and fast corners only, so they are not
signed off. The sign-off command's DRC ran on 44 of the tile's 216 windows and 377 of the
quadrant's 1,885, as it draws them, the same counts as in the release run.
