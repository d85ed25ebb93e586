Release run without a plotting package
======================================

Why
---

This run shows that ``make signoff`` runs from a clean checkout on a machine whose Python has no
plotting package, and that it gives the same verdicts and figures as before.

What the run tests
------------------

* 577eb29: ``flow/ir_map.py`` draws each rail's map as SVG with Python's standard library
  alone: the largest drop in each bin as an embedded PNG, the die outline, the worst terminal, the
  axes, the colour bar in mV and in percent of 0.7 V, and the title as vector text. ``make
  ir-map-check`` draws a small case whose worst drops are known and runs a voltage file with an
  unreadable line, which must fail; CI runs it.
* 144444c: the layout reports run the map script on the same ``python3`` as the other report
  scripts.
* 930b305: the prerequisite check asks for no plotting module. Its bad case names a Python
  without PyYAML and a missing layout command. The ECO's fence picture (``make eco-pictures``,
  ``flow/eco_picture.py``) imports matplotlib; it is not part of ``make signoff`` and was not run.
* c7809d1: each map says in an SVG comment that ``flow/ir_map.py`` drew it and from which voltage
  file.

The run
-------

``make signoff SIGNOFF_JOBS=12`` on a fresh clone of 930b305, with an empty home folder and
``PATH=/usr/local/bin:/usr/bin:/bin``, from an empty build folder, on this machine, where neither
``/usr/bin/python3`` nor the ``python3`` on that PATH can import matplotlib (both end in
``ModuleNotFoundError``). It took 120 minutes (7,204 s), with nothing else running. Excerpt:
``runs/plain_python_signoff.txt``.

* Prerequisites: 11 of 11 found.
* Steps: 19 passed, 0 failed, 2 listed misses (``views-model-compare`` and
  ``eco-views-model-compare``, in ``tb/pending`` as before).
* Tile: SIGNOFF PASS, 28 checks, ``record`` compared; 16.57 mW; IR 0.459% VDD, 0.437% VSS.
* Quadrant (release 1.2's layout): SIGNOFF OPEN, 29 passed, ``goals`` open on ``power_mw`` alone
  (156.02 mW against 135.82 mW, listed); ``record`` compared; IR 1.637% VDD, 1.523% VSS.
* ECO (release 1.3): SIGNOFF OPEN, 30 passed including ``frozen`` (127 cells added, 0 moved),
  ``goals`` open on ``power_mw`` alone (156.04 mW, listed); ``record`` compared; IR as the quadrant.
* ``make ir-combined``: 2.515%/2.353% (release 1.2) and 2.516%/2.353% (ECO) at 1.2 times, within 3%.

These equal the figures of run w1 at 347bf48 and of the release run of f3f373b. The tile's
``power`` check listed 3 items and its ``record`` 19, as in the earlier release runs whose excerpts
show the tile's check lines (releases 1.1 and 1.2 and the closing sign-off run); the quadrant's and
the ECO's listed 4 and 20.

The maps
--------

The ``reports`` step drew the tile's and the quadrant's maps and the ``eco-views`` step the ECO's,
with the worst drops that sign-off's ``ir`` check reports: tile 3.21 mV VDD at (104.27, 106.11) um
and 3.06 mV VSS at (55.73, 62.10) um; quadrant and ECO 11.46 mV VDD at (622.16, 64.64) um and
10.66 mV VSS at (262.88, 64.26) um. The maps in ``runs/`` (``ecc_tile_*_ir.svg``,
``ecc_quadrant_*_ir.svg``, ``ecc_quadrant_eco1_*_ir.svg``) were drawn by ``flow/ir_map.py`` at
c7809d1 from this run's voltage files. The quadrant's maps are empty over the tiles, whose own grid the quadrant's analysis does
not hold: each tile draws its current at its centre node.
