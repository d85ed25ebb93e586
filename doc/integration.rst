ECC quadrant integration
========================

The ECC quadrant ``ecc_quadrant`` is a hardened block of the HBM base die. It
sits between the HBM controller to its south and the PHY of eight
pseudo-channels to its north. Each pseudo-channel has its own tile
(``ecc_tile``), which encodes writes, corrects reads and merges masked writes.
The eight tiles stand in a row, tile 0 at the west, between a north strip that
holds the PHY registers and a south strip that holds the host port buffers and
the configuration, status and reset registers. The block is built in ASAP7
for ``mclk`` at 909 ps (1.1 GHz) and measures 1,443.1 by 128.5 um. The ports
and their behaviour are specified in the ECC quadrant interface document, and
the design behind them in the ECC quadrant specification.


Hand-off views
--------------

You build the views with ``make views``, which writes them to ``build/views/``
(set ``VIEWS_OUT`` to move them). The corners are slow (SS), typical (TT) and
fast (FF), and each corner's timing model is written in a session of its own.

===================================== =================================================
File in ``ecc_quadrant/``             Contents
===================================== =================================================
``ecc_quadrant.lef``                  Abstract with the pins, the obstructions and the
                                      supply pins at the bump landings
``ecc_quadrant.gds``                  Layout of the routed quadrant
``ecc_quadrant_<corner>.lib``         Timing model of functional mode at one corner
``ecc_quadrant.v``                    Routed netlist, with the tiles as instances of
                                      ``ecc_tile``
``ecc_quadrant_<corner>.spef``        Parasitics of the routed top
``ecc_quadrant_<mode>_<corner>.sdc``  Constraints of ``func`` or ``shift`` mode at one
                                      corner, with every port budget resolved to a number
===================================== =================================================

The folder ``ecc_tile/`` holds the tile's abstract, GDS, timing models,
netlist, parasitics and constraints. You need them to time shift mode and to
time the quadrant flat. ``make views-check`` compares the quadrant's timing
models with its own timing on a sample of host, PHY and scan ports at each
corner, and fails on a difference of more than 3 ps or 2%.

Release 1.3's views come from the ECO's database. You build them with
``make eco-views`` (after ``make signoff`` or ``make eco eco-signoff``), which
writes the same files to ``build/eco1/views/`` and runs the same checks. The
ports, pins, pin order and outline are release 1.2's, and the pin tables in
``doc/pins/`` hold for both releases.


Floorplan and pins
------------------

The tiles are placed unmirrored, with 10 um channels between tiles. Each tile
has a TSV keep-out at its northeast corner, 30% of the tile's width by 30% of
its height. A keep-out has no rows, no cells and no metal on any layer from M1
to M9, and no bump overlaps it. Take the exact boxes from the abstract, which
draws them on all metal layers and on the Pad layer.

===== ============================================================ ===== ===========
Edge  Ports                                                        Layer Count
===== ============================================================ ===== ===========
North ``phy_*`` of each tile, and ``mclk`` at the middle           M5    4,816 and 1
South ``host_*`` of each tile, and four control pins at the middle M5    4,736 and 4
West  ``scan_in``, beside tile 0                                   M4    16
East  ``scan_out``, beside tile 7                                  M4    16
===== ============================================================ ===== ===========

Each host and PHY port stands straight across the strip from the pin of its
tile, at the same x and on the same layer. The PHY pins of tile *t* therefore
lie over the west 70% of that tile, in the tile's order (codeword symbols
in order, with the check symbols in the middle), and no PHY pin lies over a
channel or a keep-out. Place each pseudo-channel's PHY so that its buses run
straight north from these pins. The host pins of each tile lie within that
tile's span on the south edge, in byte order. ``mclk`` enters over the middle
channel between tiles 3 and 4. The four control pins at the middle of the south
edge are 1 um apart, from west to east ``rst_n``, ``scan_clk``, ``scan_mode``
and ``scan_en``. Each ``scan_in[k]`` is at the height of tile 0's
``scan_in[k]`` pin, and each ``scan_out[k]`` at the height of tile 7's
``scan_out[k]`` pin.

The full pin order of the north and south edges is in the generated tables
``doc/pins/ecc_quadrant_north.csv`` and ``doc/pins/ecc_quadrant_south.csv``,
and the tile's in ``doc/pins/ecc_tile_north.csv`` and
``doc/pins/ecc_tile_south.csv``. Each row gives a pin, its layer, the centre
of its shape and its width in um, from west to east. ``flow/pin_order.py``
writes them from the routed DEFs of both levels (``make pin-orders``). Write
them again after a change of the layout rather than editing them. The
scan pins on the west and east edges are given by the abstract.


Supplies and bumps
------------------

The quadrant has one supply, ``VDD`` and ``VSS``, at a nominal 0.7 V. The top's
grid has M1 and M2 rails in the strips and channels, M7 straps that meet each
tile's M6 straps, and M8 and M9 meshes of 1.6 um straps at 7.2 um pitch. None
of them crosses a keep-out.

The grid is fed from a bump array over the whole quadrant. The bumps lie on a
45 um lattice whose first position is 22.5 um from the south and west edges,
and ``VDD`` and ``VSS`` alternate along both the rows and the columns, with
``VDD`` at the southwest corner. Each bump lands on the M9 straps of its
net under its 16 um pad. A position whose pad would overlap a keep-out carries
no bump, so 88 of the 96 positions hold one (quadrant runs 16 to 18). Your bump map must put a bump of
the right net over each landing, because the IR analysis assumes all of them.

The abstract shows what you may use over the block:

* signal pins on the edges only, as in the table above
* M1 to M7 blocked over the whole block, since the top routes on them
  everywhere
* on M8 and M9, the mesh straps as obstructions, with the supply pins cut out
  of them at the bump landings, so that your routing over the quadrant can
  use only the gaps between the straps
* the keep-outs on every layer from M1 to M9 and on the Pad layer

Sign-off's IR analysis feeds each bump as a grid of points across its pad. The
limit is 3% of the supply per rail at 1.2 times the power of the virus
workload (the ECC quadrant specification, section Verification). At the
workload's own power that is 2.5%, shared as 0.5% for the tile and 2.0% for
the quadrant from the bumps inward. The drop in the package and in the supply
up to the bumps is outside this budget.


Clocks
------

============ ======== ========= ===============================================
Clock        Period   Mode      Entry
============ ======== ========= ===============================================
``mclk``     909 ps   ``func``  Middle of the north edge, straight into the
                                clock mux
``scan_clk`` 10 ns    ``shift`` Middle of the south edge, up the middle channel
                                to the clock mux. Asynchronous to ``mclk``.
============ ======== ========= ===============================================

Both clocks pass a low-threshold port buffer and reach the clock mux at the
north end of the middle channel. ``scan_mode`` selects ``scan_clk`` when high.
The mux is a single OR-AND gate, not a glitch-free switch, so change
``scan_mode`` only while both clocks are low. Hold the unused clock low as well
(``scan_clk`` in functional mode, ``mclk`` in shift mode), as the constraints
assume.

The mux drives a root buffer that stands at the midpoint of the eight tiles'
``clk`` pins. From there a one-dimensional H-tree runs along a lane above the
tiles in the north strip, to the middle of each half of the row, then to the
middle of each pair of tiles, and then to a tap above each tile's ``clk`` pin.
All taps have the same wire length and the same cells ahead of them. The trunk
is made of strong low-threshold buffers, with repeaters at most 185 um apart,
placed and fixed by the flow and routed on M6 and M7. Each tap drives three loads:

* the tile's ``clk`` pin
* a bank root for the top's registers of that tile, which are its PHY register
  bank above it and its share of the south strip
* a root for the lock-up latches after that tile, in the channel beside it

Each bank's tree is delayed by buffers at its head until its registers' mean
arrival meets the tile's registers, that is the arrival at the tile's ``clk``
pin plus the tile's own insertion delay (245.5 ps at SS). The top's port
registers and the tiles' registers therefore see ``mclk`` at about the same
time. The lock-up latches are not delayed, since each passes a chain's bit from
one tile to the next in half a cycle. Shift mode uses the same tree below the
mux.

Because the port budgets count from the mean arrival at the top's registers,
the controller's and the PHY's registers must see ``mclk`` at that insertion
delay from the ``mclk`` pin, or you must take the difference off their side of
the budgets. Insertion below is the mean arrival from the ``mclk`` pin, and
spread is the latest arrival less the earliest.

============================================ ========== ==========
Figure                                       SS         FF
============================================ ========== ==========
``mclk`` insertion to the top's registers    655.0 ps   425.7 ps
``mclk`` insertion to the tiles' registers   662.8 ps   433.6 ps
Spread of the top's registers                51.6 ps    44.8 ps
Spread of the tiles' ``clk`` pins            17.3 ps    15.2 ps
============================================ ========== ==========

The figures are the late arrivals in release 1.3's handed-off layout (the
ECO on quadrant trial t6), from ``flow/report_clock.tcl`` with the flow's
extraction (``make eco-reports``), in sign-off run w1 at commit 347bf48. The
tiles' ``clk`` pins are reached at 407.2 to 424.5 ps at SS and 275.4 to
290.6 ps at FF, and each tile's registers 245.5 ps (SS) and 149.4 ps (FF)
after its pin, from the tile's views.


Port budgets
------------

Each budget is the outside's share of the cycle at a port. It counts from the
mean clock arrival at the quadrant's rising-edge registers, midway between
early and late, at each corner, with the tiles' registers left out. An input
budget of 410 ps means that the data must reach the port no later than 410 ps
after the clock edge reaches those registers, and an output budget of 410 ps
leaves the outside 410 ps from the port to the next such edge. The minimum
delays are 0, so no input may change before that edge.

=========================== ========= ================== ==================
Ports                       Mode      Input, max and min Output, max and min
=========================== ========= ================== ==================
``host_*``                  both      410 ps, 0 ps       410 ps, 0 ps
``phy_*``                   both      360 ps, 0 ps       360 ps, 0 ps
``scan_in``, ``scan_out``   ``shift`` 3.0 ns, 0 ns       3.0 ns, 0 ns
``scan_in``, ``scan_out``   ``func``  455 ps, 0 ps       455 ps, 0 ps
=========================== ========= ================== ==================

``rst_n`` is bounded to 909 ps from the port to the first synchronizer
flip-flop, and its hold is not checked. ``scan_mode`` and ``scan_en`` are
static, 0 in ``func`` and 1 in ``shift`` mode.

Only the ``phy_*`` ports are registered in the quadrant, in the north strip
right under the pins. The ``host_*`` ports reach the tiles through port
buffers in the south strip, so a host path runs from the port to a register
inside a tile. Both modes keep the functional budgets on the host and PHY
ports.

Sign-off assumed 27 ps of setup and 8 ps of hold uncertainty for both clocks,
9 ps of hold uncertainty at the tiles' ``clk`` pins (for what the tiles' views
may still leave out, as the specification's Clocking section derives),
5% early and late derates on cells and nets, and the drivers and loads below.
Check that your drivers are no weaker and your loads no larger.

=================================================================== ============
Ports                                                               Driver or load
=================================================================== ============
``host_*`` inputs                                                   BUFx2 (RVT)
``phy_*`` inputs, ``scan_in``, clocks, ``rst_n``, ``scan_mode``,    BUFx4 (RVT)
``scan_en``
``host_*`` outputs                                                  10 fF
``phy_*`` outputs, ``scan_out``                                     5 fF
=================================================================== ============

The constraint views are the quadrant's mode constraints with the budgets
resolved for one corner. Sign-off counts each budget from the clock's arrival
at a reference register, the top's register nearest the mean, late for the
maximum delays and early for the minimum ones, with the derates applied. Each
file names that register and gives both arrivals as comments, and each port
delay as a number against the clock at its port: input delays are the budget
plus the arrival, and output delays the budget less it. Clocks, case
analysis, uncertainty, derates, drivers and loads are kept. The arrivals move
with the corner, so time each corner with the file of that corner. Timed in
OpenROAD on the same layout, the views give the same port slack as the
project's constraints within 0.4 ps (``make views-sdc-check``).

The timing models are written one corner a session from constraints that
carry only ``mclk`` and the functional case analysis, on sign-off's
extraction. Their setup and hold tables count the quadrant's own 5% derates
(late data and early clock for setup, early data and late clock for hold),
measured with the tiles as their views. Their delay arcs carry no derate, and
the models carry no drivers, loads, budgets or uncertainty, which your
constraints must apply, derates on the delay arcs included. They model functional mode only. ``scan_en`` is left
free in them, so that the ends of the chains keep their scan arcs against
``mclk``. You time shift mode from the netlist, the parasitics and the
``shift`` constraint views, with the tile's views for the eight tiles.


Reset and first access
----------------------

``rst_n`` is asynchronous and active low, and ``mclk`` must run while it is
low. Inside the top it passes two synchronizer flip-flops in the middle
channel and then two registers for each tile, one for the tile and one for the
top's registers of that tile, so every tile and the top enter and leave reset
in the same cycle. Keep ``rst_n`` low for at least four cycles. In simulation,
change it away from the rising edge of ``mclk`` so that the counts below hold.

========== ==================================================================
Cycle      Event
========== ==================================================================
*k*        The first edge to sample ``rst_n`` low starts cycle *k*
*k* + 2    The tiles and the top are in reset. ``host_cmd_ready``,
           ``host_wr_ready`` and ``host_rd_valid`` are low.
*k* + 3    ``phy_cmd_valid``, ``phy_cmd`` and ``phy_wr_cw`` are zero until
           the tile issues again
*m*        The first edge to sample ``rst_n`` high starts cycle *m*
*m* + 2    The tiles leave reset and start a drain of 48 cycles
           (``DRAIN_CYCLES``), in which they issue nothing and discard every
           returning codeword
*m* + 50   ``host_cmd_ready`` and ``host_wr_ready`` are high. A command and a
           write beat offered now are taken in this cycle.
========== ==================================================================

A PHY command that is on ``phy_cmd`` no later than cycle *k* + 2 must be
executed by the stack. The drain covers the return of the last read that left
before the reset. A reset cancels every command, write beat and read that a
tile had taken and not finished, and returns no beat for them. ``CONTROL``
returns to 1 (correction on), and the counts and the first-fail record are
cleared.

After power-up, ``phy_cmd_valid``, ``phy_cmd`` and ``phy_wr_cw`` are unknown
until the first reset reaches the PHY registers, and ``host_cmd_ready``,
``host_wr_ready`` and ``host_rd_valid`` until cycle *k* + 2 of the first
reset. ``host_rd_data`` and ``host_rd_status`` are
never reset, so they carry meaning only while ``host_rd_valid`` is high.

For the first access you may keep the valids high from cycle *k* + 2, since
no transfer can take place from then on. Commands and beats offered in cycles
*k* and *k* + 1 can still be taken, and the reset cancels them. Restart the command and write-data channels
together, because the first write beat transferred after a reset belongs to
the first ``WRITE`` taken after it. Do not send again a write beat for a
command taken before the reset.

In operation, the controller must offer the write beat of every ``WRITE`` it
has transferred, and take every read beat, without waiting for a later command
to be taken or answered (its read beat, or ``host_cmd_ready`` rising after a
packet). The tile then never deadlocks. The PHY side must execute the commands in the order of
``phy_cmd`` and return the codeword of each read on ``phy_rd_cw`` with
``phy_rd_valid`` high exactly 32 cycles after the read was on ``phy_cmd``. The
quadrant cannot stall a return. The ECC quadrant interface document, sections
PHY commands and Requests that meet, gives the full rules.


Configuration packets and counters
----------------------------------

Each tile has its own registers in the top, which you reach through that
tile's command channel. A packet is a 40-bit command with opcode 4'h4
(``CFG_WRITE``) or 4'h5 (``CFG_READ``) in bits [39:36], the register index in
bits [35:28] and the write value in bits [19:4]. The other bits are ignored. A
``CFG_READ`` returns one beat with the register value in
``host_rd_data[31:0]``, the other bits and the status zero, behind the beats of
all earlier reads. A ``CFG_WRITE`` returns nothing.

====== ========================= ============================================ ==========================
Index  Register                  Read value                                   Write
====== ========================= ============================================ ==========================
8'h00  ``CONTROL``               [0] correction enable, reset 1               Sets the enable from bit 0
8'h01  ``CORRECTED_COUNT``       [15:0] codewords reported corrected          Clears the count
8'h02  ``UNCORRECTABLE_COUNT``   [15:0] codewords reported uncorrectable      Clears the count
8'h03  ``FIRST_FAIL_ADDRESS``    [31:0] burst address of the first report     Clears address and status
8'h04  ``FIRST_FAIL_STATUS``     [0] valid, [1] kind (1 uncorrectable),       Clears address and status
                                 [2] overflow (release 1.3 on)
====== ========================= ============================================ ==========================

The first-fail record holds the first report since reset or the last clear.
Other indices read as zero and ignore writes. Each codeword with a nonzero
syndrome, from a host read or from the read of a masked write, is reported
once. The report increments the 16-bit count of its kind, which saturates at
16'hFFFF, and loads the first-fail record when that record is not valid. From
release 1.3, a report that finds the record valid sets its overflow bit instead,
saturated counts or not, so you can tell that the address you read is not the
only failure since the last clear. Releases 1.0 to 1.2 read bit 2 as zero. A
write to a count or to the first-fail record clears it whatever the value.

A packet takes effect between the commands before and after it. Every read
taken before it has been decoded and counted, and every read taken after a
``CONTROL`` write uses the new enable. ``host_cmd_ready`` is therefore low from
the cycle after the packet's transfer until the top has answered. That takes
six cycles with no read in flight and longer behind reads in flight, so your
controller must not rely on its length. Write-backs of earlier masked writes
and write beats go on meanwhile. The ECC quadrant interface document, sections
Configuration packets, Registers and Top's answer, gives the timing.


Scan
----

Every flip-flop except the two of the reset synchronizer is a scan
flip-flop. The quadrant has 16 chains. Chain *k* runs from ``scan_in[k]``
through chain *k* of tile 0 to tile 7 in turn and then through a segment of the
top's own flip-flops to ``scan_out[k]``. A lock-up latch, transparent while the
clock is low, follows each tile on each chain and gives the next segment
half a cycle of hold margin across the tile boundary. The latches add no
stage. The scan shift test (``make scan-shift-quadrant``) measures each
chain's length on the routed netlists, and the README gives the lengths of
the last run.

============= ========== ========== ==========
Signal        Shift      Capture    Functional
============= ========== ========== ==========
``scan_mode`` 1          1          0
``scan_en``   1          0          0
``scan_clk``  10 ns      10 ns      low
``mclk``      low        low        909 ps
============= ========== ========== ==========

Set ``scan_mode`` before the first ``scan_clk`` edge and keep it for the whole
test. The quadrant's constraints hold ``scan_mode`` and ``scan_en`` at their
mode's values and do not time them. The tile's constraints assume that
``scan_en`` reaches the quadrant's port within 2.0 ns of the ``scan_clk`` edge
and takes up to 1.0 ns more in the top's buffer tree. A capture cycle is not
timed in a separate mode. It runs the functional paths from ``scan_clk``
through the same tree below the mux as ``mclk``.

The kit's scan flip-flop (SDFH) has only an inverted output, so every stage
inverts, and a chain's output is the inverse of its input when the chain holds
an odd number of inverting stages. The polarity therefore differs between
chains. The scan shift test measures it on each chain and lists it in
``build/scan_sim/quadrant/report.txt``. The layout writes each level's chain
order beside its netlist as ``scan_chains.tsv``, with the columns chain,
position and instance. The test shifts with inputs changed on the falling edge
of ``scan_clk`` and ``scan_out`` sampled just before the rising edge.


Known limits
------------

The views and analyses leave out the following.

* The timing models cover functional mode only. Shift mode must be timed from
  the netlist, the parasitics and the ``shift`` constraints.
* The timing models' delay arcs carry no derate, and the models no drivers,
  loads or uncertainty. Your constraints add them. Their check tables count
  the quadrant's derates.
* ASAP7 has one set of extraction rules, so one extraction stands for all
  corners, and the three parasitics files are the same.
* The resolved constraint views match sign-off's port timing in OpenROAD. The
  layout program's timer counts output delays with a reference pin from the
  other arrival (early for setup, late for hold), so it reads the outputs of
  the views 16 to 63 ps differently. Time the views in OpenROAD or OpenSTA.
* In the quadrant's IR analysis each tile draws its sign-off power under the
  same workload, taken in the same virus window, at a single node at its
  centre. The figure is the drop from
  the bumps to the tiles' centres and the top's cells, and does not show how a
  tile's current spreads over its M6 pins. The tile's own analysis covers that
  part with each pin held at the supply. ``flow/ir_combined.py``
  (``make ir-combined``) adds the two worst drops per rail, multiplies the sum
  by 1.2 and fails above 3%.
* Sign-off checks setup at SS and hold at SS and FF. The typical views are
  written but not signed off.
* The timing models were compared with flat timing of the quadrant at every
  port and edge, in the context of ``constraints/ecc_quadrant_context.sdc``
  (this section's drivers and loads, 5% derates, every port at the clock's
  edge): they read between 3.6 ps worse and 1.2 ps better (hold at FF on
  ``scan_en``), and up to 0.5 ps better on the setup of the PHY read data at
  SS (release 1.2, quadrant trial t6, ``make views-model-compare``). Add 1.5 ps
  of hold uncertainty at FF, 1 ps at SS and 1 ps of setup uncertainty to your
  constraints for the models, or time the quadrant flat.
* The tiles' views, which the quadrant's own timing reads, count the tile's
  derates in their check tables. With the tile's port buffers at its pins they
  read every pin and edge within 1.0 ps worse and 0.2 ps better than flat
  timing (release 1.2, ``make views-compare``). The constraints give the
  tiles' ``clk`` pins 1 ps more hold uncertainty for what is left, and flat
  timing across the hierarchy is run as a separate check.
* Hold at FF is the quadrant's thinnest margin on its own reading: +5.4 ps in
  shift mode and +6.8 ps in func mode from ``host_cmd_valid`` into tile 0
  (release 1.2, quadrant trial t6), with the 9 ps at the tiles' pins. A host
  controller whose ``host_*`` outputs change sooner after the clock than the
  budgets' minimum of 0 ps takes that margin first.
* The two flip-flops of the reset synchronizer are on no chain.
