Release 1.3: ECO 1, an overflow bit in FIRST_FAIL_STATUS
========================================================

Release 1.3 takes a late functional change on release 1.2's frozen quadrant: bit 2 of
``FIRST_FAIL_STATUS`` (overflow) in each of the eight ``ecc_csr`` instances. The RTL, constraints,
scripts and sign-off configurations of release 1.2 are unchanged, and the change is the patches in
``eco/`` and a scripted ECO on release 1.2's routed quadrant (specification, Release 1.3). The tile
is not touched. The figures below come from ECO run e1, made with ``make eco`` in the working tree on
release 1.2's layouts as the release run of d05170a left them, and signed off with ``--record``
(``build/signoff/ecc_quadrant_eco1.rec``), unless a row names the release run.

The start
---------

``make eco-start-check`` compared the eight files that the ECO starts from or reads with
``eco/release_1_2.sha256``, which ``make eco-start-sums`` wrote from the release run's own build of
d05170a (both routed DEFs equal the sums that release run left). All eight were equal.
``make eco-start-check-bad`` gave the check a copy of the quadrant's DEF with one changed line, and
it stopped with ``check_start: FAIL 1 of 8 files differ from release 1.2's``.

The patch and the changed registers
-----------------------------------

The patched top synthesized to 16,033 cells against release 1.2's 15,971 (the netlists differ by 54
cells, since synthesis shares the read select differently). The equivalence run of release 1.2's
netlist against the patched one, register by register, ended not equivalent, with 8 differing
points, all ``tile[i].u_csr.csr_rsp_data[2]$_DFFE_PP_:data``, and 8 registers of the patched
netlist without a partner, all ``tile[i].u_csr.first_fail_overflow$_SDFFE_PP0P_``. This is what the
plan expected. ``flow/eco_cones.py`` checked these lists against the netlists' own register names
and took the cones up to the nets that the frozen netlist already has, matched by structure
(5,679 gates matched):

====== =================================== ================================ =======
Tile   Gates in the cone of csr_rsp_data[2] Gates in the cone of overflow    Total
====== =================================== ================================ =======
0      13                                  13 (less 4 shared)               22 + 1
1      10                                  12 (less 3 shared)               19 + 1
2      5                                   9                                14 + 1
3      5                                   6                                11 + 1
4      14                                  9 (less 5 shared)                18 + 1
5      9                                   7 (less 3 shared)                13 + 1
6      9                                   7 (less 3 shared)                13 + 1
7      5                                   6 (less 2 shared)                9 + 1
====== =================================== ================================ =======

The patch's own synthesized cell count is therefore 127 (119 gates and 8 flip-flops), and the
target for cells added is at most 254. The cones repeat some of the register decode, because the
patched netlist's read select is built from other gates than the frozen one's.

The edit
--------

``flow/eco_edit.tcl`` ran in one layout session on release 1.2's ``6_final.odb``:

============================================ ===========================================
Step                                         Result
============================================ ===========================================
Cells added                                  127 (119 gates, 8 SDFHx1 flip-flops)
Register data pins moved to new cones        8 (``csr_rsp_data[2]`` of each tile)
Old gates that nothing reads, removed        17 (AO32 and AO332 of each tile, and one
                                             INV and OA332 in tile 4)
Start cells resized or moved                 0
Fill cells lifted in the 8 fences, put back  5,903, 5,747; 156 gave way, 310 laid in gaps
Legalization                                 127 cells, mean 0.41 um, at most 1.39 um from
                                             their targets (``edit.tsv``)
Design repair of 8 scan-enable nets          0 cells added (10 to 17 pins a net)
Detailed route                               96, 3, 1, 0 violations
============================================ ===========================================

Each new flip-flop stands in its tile's configuration fence, beside the registers that its cone
reads, and is clocked from the nearest leaf of its tile's bank:

====== ================== ============================== ======= ===================================
Tile   Place (um)         Clock leaf (driver distance)   Chain   After
====== ================== ============================== ======= ===================================
0      (91.422, 2.700)    ``clknet_leaf_23`` bank 0, 6.1 13      ``csr_rsp_data[8]``, 1.2 um
1      (280.584, 5.130)   ``clknet_leaf_1`` bank 1, 0.5  4       ``first_fail_address[2]``, 0.6 um
2      (454.950, 5.130)   ``clknet_leaf_24`` bank 2, 0.9 2       ``csr_rsp_data[11]``, 0.9 um
3      (630.882, 2.970)   ``clknet_leaf_1`` bank 3, 4.2  11      ``corrected_count[7]``, 1.3 um
4      (811.944, 2.700)   ``clknet_leaf_3`` bank 4, 7.3  8       ``corrected_count[5]``, 0.6 um
5      (1005.480, 3.510)  ``clknet_leaf_3`` bank 5, 4.9  4       ``first_fail_address[16]``, 0.9 um
6      (1186.758, 4.320)  ``clknet_leaf_25`` bank 6, 1.9 4       ``first_fail_address[16]``, 0.8 um
7      (1359.882, 4.320)  ``clknet_leaf_3`` bank 7, 5.7  11      ``csr_rsp_data[12]``, 0.9 um
====== ================== ============================== ======= ===================================

The picture ``runs/eco1_csr0.png`` (``make eco-pictures``) shows tile 0's configuration fence before
and after, with the two removed and the 23 added cells marked.

The first routes failed. Without the timing loaded, the detailed router left 2,545 violations in
the fences ("more nets than tracks", up to 45 nets in a 3.4 by 1.2 um window) and stopped because
the count no longer fell. Rerouting the nets with a pin near a new cell (5,929), pushing the new
nets above M2 (2,157 to 3,369), padding the new cells (2,322 to 2,503), moving them to the fences'
emptier bins (2,250 to 2,584), lifting all fill (2,545), further calls and the router's own mending
command left as many. One tile alone routed clean only from the fence's lowest rows. With the slow
corner's Liberty, the functional constraints and propagated clocks loaded, the same edit routed
clean in four rounds, so the script loads them; none of the other measures was kept.

Nets rerouted
-------------

Sign-off's ``frozen`` figures give 411 nets rerouted; ``make eco-nets`` compares the two DEFs and
finds 412 changed (``build/eco1/layout/rerouted.tsv``):

==================================================================== =====
Reason                                                               Nets
==================================================================== =====
New net of the patch                                                 127
Pins changed by the patch (boundary nets, clock leaves, scan and
enable nets, nets that lost a load)                                  241
Removed with the gates that nothing reads                            17
Not touched by the patch: moved aside by the router to reach the
new pins                                                             27
==================================================================== =====

Timing
------

No repair round was needed: the first sign-off of the ECO's layout met every slack and limit, so the
layout that it read is the one signed off, and no start cell was swapped. The ECO's timing reads
(``make eco-timing``, on sign-off's extraction) give the new flip-flops' hops in shift mode at FF,
with both clocks' latency (early for the launch, late for the capture, ps):

====== ======================== ======================== ==================
Tile   Hop in: launch, capture,  Hop out: launch,          Data input hold
       hold slack               capture, hold slack
====== ======================== ======================== ==================
0      386.9, 440.6, +21.6      387.0, 440.8, +30.8      +62.8
1      405.5, 461.0, +27.5      405.5, 461.0, +25.4      +53.3
2      382.7, 435.1, +19.4      382.2, 436.2, +28.9      +57.7
3      391.9, 445.7, +44.6      391.9, 445.7, +35.1      +60.0
4      394.6, 449.2, +40.9      394.6, 448.9, +25.8      +50.9
5      398.3, 453.5, +17.2      398.4, 452.5, +31.9      +42.3
6      376.3, 427.5, +20.3      376.1, 427.9, +23.1      +68.9
7      381.1, 434.4, +15.8      381.7, 434.9, +25.9      +49.2
====== ======================== ======================== ==================

The new flip-flops' early arrival equals their chain neighbours' within 0.6 ps. The plan expected
them about one gate delay early, against neighbours behind clock gates, but the neighbours that the
stitch chose are registers of the answer and the record that sit on the same ungated leaves, so the
hops need no padding.

=============================================== ================= =================
Figure                                          Release 1.2       ECO run e1
=============================================== ================= =================
Setup at SS, sign-off                           +28.1 ps          +28.6 ps
Hold at FF, sign-off, func / shift              +6.8 / +5.4 ps    +6.9 / +5.7 ps
Hold at SS, sign-off, func / shift              +41.5 ps          +42.8 / +41.6 ps
Flat setup at SS, func                          +26.8 ps          +23.3 ps
Flat hold at FF, func / shift                   +8.4 / +7.4 ps    +9.9 / +9.3 ps
=============================================== ================= =================

Run e1's flat timing read the tiles on the layout tool's own extraction, not sign-off's, because the
tiles' netlist in the working tree was newer than their sign-off extraction (the release run's remake
of the layouts, byte-equal), so its flat figures are for orientation only. The release run's figures
below read sign-off's extraction at both levels. The cause of hold at FF rising by 0.1 and 0.3 ps
at sign-off was not traced.

Release run
-----------

``make signoff SIGNOFF_JOBS=12`` ran on a fresh clone of 79b27db with an empty home folder in 105
minutes (``runs/release_1_3_signoff.txt``). It passed 19 of its 21 steps, and the other two are the
listed misses of the quadrant's hand-off views. Release 1.2 came out as before: both routed DEFs
equal the committed sums, SIGNOFF PASS for the tile (28 checks) and the quadrant (30), flat timing
+26.8 ps setup at SS and +8.4 / +7.4 ps hold at FF, and its views' comparison 268 of 76,854 items
over the limit, as d05170a's. The ECO's layout equals run e1's byte for byte, and its sign-off gave
SIGNOFF PASS with 31 checks, every goal met and ``record`` compared.

=============================================== ================= =================
Figure (ps unless named)                        Release 1.2       Release 1.3
=============================================== ================= =================
Setup at SS / TT / FF, func                     +28.1 / 153.0 /   +28.6 / 153.0 /
                                                221.5             221.6
Hold at SS / TT / FF, func                      +42.2 / 18.8 /    +42.8 / 18.9 /
                                                6.8               6.9
Hold at SS / TT / FF, shift                     +41.5 / 17.0 /    +41.1 / 17.3 /
                                                5.4               5.7
Flat setup at SS, func                          +26.8             +26.8
Flat hold at FF, func / shift                   +8.4 / +7.4       +8.8 / +8.0
Hand-off views against flat timing              -3.6 to +1.2,     -3.7 to +1.2,
                                                268 items over    269 items over
Power under the virus workload                  134.70 mW         134.72 mW
Static IR drop, VDD / VSS                       1.493 / 1.283%    1.493 / 1.283%
Combined IR at 1.2 times, VDD / VSS             2.286 / 1.997%    2.286 / 1.997%
Clock slew                                      48.8              48.8
``frozen``: added, removed, resized, moved      -                 127, 17, 0, 0
Nets rerouted                                   -                 412
=============================================== ================= =================

The scan shift simulation on the ECO's netlist and chain table passed on all 16 chains, the
four-state reset check passed at RTL, on the patched synthesized netlist and on the ECO's netlist,
the twelve hand-written mutants were caught, and the hand-off views written again from the ECO's
database passed ``views-check``, ``views-sdc-check`` and their bad cases. The pin tables equal
release 1.2's (their header lines aside; the first comparison, with the header line, failed on
it). The ECO's IR maps are ``runs/ecc_quadrant_eco1_VDD_ir.svg`` and
``runs/ecc_quadrant_eco1_VSS_ir.svg``.

What failed or went unchecked
-----------------------------

* A clear and a report of one tile in the same cycle cannot be driven from the quadrant's ports,
  so the patched testbench tests them two cycles apart; the bit's priority in that cycle rests on
  the RTL and the equivalence proof.
* Sign-off's mutant draws (default seed and seeds 1 to 3) placed no mutant in the new logic; the
  twelve hand-written mutants of ``make eco-mutants`` are all caught by ``+test=overflow``, and
  ``make eco-mutants-bad`` shows that check failing on an unchanged entry.
* The timing-repair stage did not run a repair, because nothing missed; the repair step is
  untried on this layout.
* Run e1's first full sign-off failed ``levels`` and left the tiles' power out, because the
  tile's GDS in the working tree had been remade after its sign-off; the tile was signed off again
  there (SIGNOFF PASS) before the ECO's figures were recorded. The release run has no such gap.
* The hand-off views miss release 1.2's 0.5 ps limit on 269 items, one more than release 1.2's
  views; that item was not traced.
* The ECO's search for the nearest clock leaf walks each bank's tree of buffers as the release's
  clock balance script does, with its own copy of that loop, since the frozen script must not
  change.
