Tile second pass
================

The first pass missed only the static IR drop under the virus workload (0.776% on VDD and 0.647% on
VSS against 0.5%). This pass halves the M5 strap pitch and runs the whole flow and sign-off again.
The scripts are those of commit 6e5cb71. You can repeat it with ``make tile-final tile-views
tile-final-report`` and ``make tile-signoff``.

Grid
----

With M5 straps every 10.8 um the M1 and M2 rails reached a strap only every 10.8 um and ran 9.8 um
past the last one beside the keep-out, under the clock tree's BUFx12f leaves. With straps every
5.4 um (``flow/ecc_tile/pdn.tcl``) no rail end is more than 2.7 um from a strap. Detailed routing
stayed clean and setup at SS improved, since the repair no longer met the same congestion on M5.

Hold margin
-----------

Flat timing of a hardened block can read hold inside the block a few picoseconds worse than the block
alone, so a first run of this pass repaired hold with a margin of 20 ps. That run is not kept:

=============================== ============ ============ =====
Figure                          Margin 20 ps Margin 10 ps Unit
=============================== ============ ============ =====
Hold buffers after the tree     8,184        1,553
Cells, routed                   48,943       41,334
Buffers, routed                 15,056       7,447
Cell area, routed               9,483.5      8,916.3      um2
Utilization, core less keep-out 52.5         49.4         %
Worst setup slack, SS, routed   +42.2        +44.1        ps
Worst hold slack, FF, routed    +15.1        +9.4         ps
=============================== ============ ============ =====

The repair found 9,448 endpoints under 20 ps of hold slack and stopped at its cap of 8,184 buffers,
so most of the tile's register-to-register paths sit between 10 and 20 ps. The extra 7,600 buffers
took the tile over its 52% utilization target, so the margin stays at 10 ps. Flat timing of the
quadrant (``runs/quadrant_first_pass.rst``) then read the worst hold inside a tile as +9.4 ps at
FF, the same as the tile alone.

Results
-------

The tree has 2,210 clock buffers, with a latency of 234.3 to 253.4 ps at SS and 19.0 ps of skew.
The repair after the tree inserted 1,553 hold buffers. Global routing ended without overflow and
detailed routing without violations. The figures come from ``make tile-final-report`` (the flow's
extraction) and the sign-off run (its own extraction).

=============================== ========== ========== ===========
Figure                          First pass Routed     Sign-off
=============================== ========== ========== ===========
Worst setup slack, SS           +37.5      +44.1      +52.0 ps
Worst hold slack, FF            +5.1       +9.4       +9.0 ps
Static IR drop, VDD             0.776%                0.38%
Static IR drop, VSS             0.647%                0.37%
Cells                           41,172     41,334
Cell area                       8,899.9    8,916.3    8,916.3 um2
SLVT share                      1.7%       1.9%
Power under the virus workload  13.8                  13.7 mW
=============================== ========== ========== ===========

The sign-off run of this layout (52 minutes) passed every check but ``ir``, which failed only
because the two pending rows of the first pass were still listed while nothing failed under them::

    FAIL  ir           2 of 4 items passed, 3005 s
            fail pending/drop/VDD: nothing fails under the pending row ecc_tile:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row ecc_tile:ir:drop/VSS: remove the row

The rows were removed in commit ce292de and the sign-off run again on the same layout, which gave
SIGNOFF PASS in 72 minutes (run beside the quadrant's flow and sign-off). Its verdict lines are in
``runs/tile_second_pass_signoff.txt``::

    PASS  ir           2 of 2 items passed, 3698 s
    PASS  drc          3 of 3 items passed, 3920 s
    SIGNOFF PASS ecc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A rebuild of the tile after commit d1acab7, which changed the shared repair hook for the quadrant
only, gave the same DEF, LEF and Liberty views byte for byte, and the synthesis script of commit
30f890d gives the same netlist.
