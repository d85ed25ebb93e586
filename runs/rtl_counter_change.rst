Return buffer count off the ready path
======================================

The RTL is frozen, and this record gives the reason for two changes made after the freeze. Flat
timing of the quadrant, with both levels' final netlists and sign-off's extraction (``make
flat-timing`` in ``make signoff`` on 5ef7ce7, quadrant run 15), missed setup at SS in ``func``
mode::

    run              setup          TNS  failing      hold          TNS  failing
    func slow         -5.7        -54.1       25      16.8          0.0        0

The 25 endpoints are bits of ``return_buffer.count`` in the tiles. Each path starts at the input
port ``host_rd_ready``, passes a hold buffer in the top and enters a tile. In the return buffer,
``out_free`` (``~out_valid | host_rd_ready``) sets ``store`` and ``unload``, and synthesis mapped
``count <= count + store - unload`` to a ripple chain of five full adders behind them.

Changes
-------

``rtl/ecc_return_buffer.sv`` forms both next counts from registered state and ``beat_valid``
alone. ``count_held``, for an output register that keeps its beat, is the count plus
``beat_valid``. ``count_freed``, for an output register that is free or being emptied, is the count
less one unless the buffer is empty or a beat arrives. ``out_free`` then only selects between them
at the count register. The slot write enables are formed for both cases in the same way and
selected by ``out_free``, and ``store`` selects between ``beat_valid`` and ``beat_valid & ~empty``.
The pointer rotation, ``unload``, the host output register's enable and ``out_valid`` already took
``host_rd_ready`` in their last gate and are unchanged. No register was added, and the ports, reset
values and latency are the same.

``rtl/ecc_locator.sv`` loses its ``uncorrectable`` output and the OR of the three syndromes behind
it. The tile forms its status flag after R2 from the OR of the registered match bits, so the
locator's flag fed only the tile's XOR of unused signals. ``rtl/ecc_tile.sv`` drops the port from
the instance ``locator`` and that XOR now holds ``scan_en`` and ``scan_in`` alone. No testbench,
test or model file names the port. The Python code model keeps its own uncorrectable flag, which
its decoder uses.

Checks
------

The function checks were run on the working tree based on 0f17472 with both changes, and on an
export of 0f17472 for the column before. Each is ``signoff run CONFIG --only
design,bench,coverage,mutants -j 4`` with its own output folder, and ``make xprop-tile-rtl
xprop-quadrant-rtl`` with ``XPROP_BUILD`` under the same folder.

================================== ===================== =====================
Check                              Before (0f17472)      After
================================== ===================== =====================
Tile: design, bench runs           14 of 14, 11 of 11    14 of 14, 11 of 11
Tile: lines, branches              230, 105 (100%)       233, 113 (100%)
Tile: mutants, all and control     30 of 30, 18 of 20    30 of 30, 18 of 20
Quadrant: design, bench runs       14 of 14, 11 of 11    14 of 14, 11 of 11
Quadrant: lines, branches          320, 149 (100%)       323, 157 (100%)
Quadrant: mutants, all and control 30 of 30, 18 of 20    30 of 30, 18 of 20
Bench figures                      281.63 Gb/s, 3, 6.49  281.63 Gb/s, 3, 6.49
Reset X check, tile and quadrant   pass, pass            pass, pass
================================== ===================== =====================

The survivors are the same four as before, none in the changed lines, and the record Testbench,
coverage and mutants gives the reason for each. The reset check still reads every control output
known for 64 cycles, with 316 of 636 data bits unknown at the tile and 2,064 of 4,624 at the
quadrant, as before.

A Yosys proof of the new return buffer against the old one, at full size in a scratch folder
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``), proved all 17,117 compared
signals equal in about 14 minutes. The same proof with the package cut to 4 data bits passed on the
new buffer and left all six count bits unproven on a copy with ``||`` changed to ``&&`` in
``count_freed``. These proofs are not part of the project.

Synthesis of the return buffer alone at SS, in a scratch folder with the tile's 470 ps input budget
on ``host_rd_ready``, estimated the worst path from ``host_rd_ready`` into ``count`` as follows:

======= ================================================================= ========
Version Path after the port                                               Slack
======= ================================================================= ========
Before  OR, AND, five full adders, NOR                                    +39.5 ps
After   OR, NAND, AND, an inverter driving 40 pins, four AND-OR gates     +48.2 ps
======= ================================================================= ========

Synthesis folds the select into the gates in front of the count register. The select's net also
drives the slot enables and is left unbuffered in that estimate, which counts no wire of the layout,
so only the comparison carries over.

Not run
-------

Neither level was synthesized or laid out again, so the tile's views and the quadrant's layout of
run 15 still come from the RTL before this change. Equivalence of the placed tile with the new RTL,
the gate-level runs, the full sign-off of both levels and flat timing of a new layout are run later
by the flow, and were not run here. Until then the flat-timing row of ``signoff/pending`` stays. The
hold miss in flat timing (``shift`` mode at FF, 118 endpoints from the PHY write registers to
``phy_wr_cw``) is not addressed by these changes.
