ECC quadrant specification
==========================

The quadrant protects the data of eight HBM pseudo-channels on the base die.
Each pseudo-channel has its own tile, which encodes full writes, decodes and
corrects reads, and performs masked writes as read-modify-write. The top
registers every PHY-side bus once, decodes configuration packets, and keeps
each tile's error counts and first failing address. The design is built in
ASAP7 at 1.1 GHz as two levels: the hardened tile ``ecc_tile``, placed eight
times, and the top ``ecc_quadrant``. The ports, commands and registers, and
the outcome wherever requests meet, are given in the ECC quadrant interface
document. The sign-off configurations are ``signoff/ecc_tile.toml`` and
``signoff/ecc_quadrant.toml``.


Code
----

The code is RS(35,32) over GF(2\ :sup:`8`) with the field polynomial
x\ :sup:`8` + x\ :sup:`4` + x\ :sup:`3` + x\ :sup:`2` + 1 (0x11D) and the
primitive element a = 0x02. The generator is (x + 1)(x + a)(x + a\ :sup:`2`),
so a valid codeword c(x) = Σ c\ :sub:`i` x\ :sup:`i` has c(1) = c(a) =
c(a\ :sup:`2`) = 0. The codeword has 35 symbols. Symbols 0 to 2 are the check
symbols and data byte *k* is symbol *k* + 3, so the code is systematic and
``cw[279:24]`` is the data. The encoder computes the three check symbols from
the data as one XOR tree per check bit (24 trees).

The syndromes are S0 = c(1), S1 = c(a) and S2 = c(a\ :sup:`2`). A single error
of value *e* at position *j* gives S0 = *e*, S1 = *e*\ ·a\ :sup:`j` and
S2 = *e*\ ·a\ :sup:`2j`. Position *j* therefore matches when

* S0 ≠ 0, and
* S1 = S0·a\ :sup:`j`, and
* S2 = S1·a\ :sup:`j`.

The locator tests all 35 positions at once with 70 constant multiplies. At
most one position can match.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Syndromes
     - Match
     - corrected
     - uncorrectable
   * - S0 = S1 = S2 = 0
     - none
     - 0
     - 0
   * - any nonzero, one position *j* matches
     - *j*
     - 1
     - 0
   * - any nonzero, no position matches
     - none
     - 0
     - 1

The corrector XORs S0 into data byte *k* when position *k* + 3 matches and
correction is enabled. With correction disabled the data passes unchanged and
any nonzero syndrome is reported uncorrectable, so a read never claims a
correction that was not made. The code has distance 4, so every two-symbol
error is uncorrectable. That includes two equal errors, which give S0 = 0
with S1 nonzero, and the match condition S0 ≠ 0 keeps a clean codeword from
matching every position.

A masked write whose old data is uncorrectable is written back poisoned: the
merged data is encoded and check symbols 0 and 1 are each XORed with 8'hFF.
This is a two-symbol error, so every later read of the burst reports it
uncorrectable and returns the merged data, until a full write rewrites it. A
masked write keeps the poison, since its own read of the burst is
uncorrectable. One further symbol error on a
poisoned burst makes three, which the code does not cover. The reference
model finds 2 of the 8,160 such errors in a data symbol (32 positions times
255 values) that are then reported corrected.

``model/ecc_code.py`` is the reference model of the code. Run it as a script
to check it.


Tile
----

The tile takes one command a cycle, keeps commands in order, and issues at
most one PHY command a cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``ecc_cmd_front``
     - Two-entry skid buffers on the command and write-data channels. Joins
       each ``WRITE`` with the next write beat, decodes the opcode, drops
       reserved opcodes, classifies a write as full or masked and encodes a
       full write. Holds the issue stage's command register, the drain
       counter and the closing of the command channel after a packet.
   * - ``ecc_encoder``
     - 256 data bits to 24 check bits. There are two instances, one in the
       command front end for full writes and one after the merge register
       for write-backs.
   * - ``ecc_syndrome``
     - 280-bit codeword to S0, S1 and S2
   * - ``ecc_locator``
     - The 35 match tests and the one-hot result
   * - ``ecc_corrector``
     - XORs S0 into the matched data byte when enabled
   * - ``ecc_merge_buffer``
     - ``MERGE_DEPTH`` entries of burst address, write data and byte mask,
       the hit bits of the pending-address check, the byte merge, the merge
       register and the write-back encoder with the poison pattern
   * - ``ecc_read_tracker``
     - FIFO of 36 entries for the reads, masked-write reads and packets in
       flight. Each entry holds two kind bits, the merge entry, the burst
       address and the correction enable sampled at issue, so that each
       returning codeword is matched to its command. A packet's entry
       carries the register index and write value in its address field.
   * - ``ecc_return_buffer``
     - ``RETURN_DEPTH`` entries of read data and status, and the host output
       register
   * - ``ecc_issue``
     - The issue stage's decision, the return credits, the spacing of masked
       writes and the tile's issue register, which drives ``phy_cmd_valid``,
       ``phy_cmd`` and ``phy_wr_cw``

The arithmetic units are combinational. The registers around them belong to
the unit that instantiates them.


Command path
------------

A command passes three registers before it reaches the tile's PHY port. The
cycles below count from its transfer on ``host_cmd``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Register
     - Work in the cycle
   * - 0
     - none
     - Transfer into the skid buffer
   * - 1
     - front-end head
     - Opcode decode, join with the write beat, full or masked. The front
       end's encoder computes the check bits of a full write from the beat,
       and they are registered with the command. When the command moves
       into the issue stage, the pending-address check compares its burst
       address and registers one hit bit per merge entry with it.
   * - 2
     - issue stage
     - Takes the PHY slot, a return credit, a merge entry and a tracker
       entry as the command needs. Reads, masked writes and packets are
       pushed into the tracker.
   * - 3
     - issue register
     - ``phy_cmd`` at the tile's port
   * - 4
     - top's PHY output register
     - ``phy_cmd`` at the quadrant's port

The command in the issue stage leaves it at the end of the cycle unless one
of these holds it:

1. A write-back is in the merge register. It takes the issue register.
2. The command has a hit on a merge entry that is still valid.
3. It is a masked write, and a masked write left the issue stage at the end
   of the previous cycle (section Merge loop gives the reason).
4. It is a masked write and no merge entry is free.
5. It is a ``READ`` or ``CFG_READ`` and no return credit is left.
6. It is anything but a full write, the tracker is full, and no codeword is
   in R1 to free a tracker entry at the same edge.

The head of the front end moves into the issue stage when the issue stage is
empty or its command leaves in the same cycle, and a held command holds the
front end behind it. In the cycle of the move the pending-address check
compares the head's burst address with every valid merge entry and, if a
masked write is leaving the issue stage, with that write's address. A match
with the leaving masked write sets the hit bit of the entry it allocates,
which is the lowest free one. This bypass is needed because the entry
becomes valid only at the end of the cycle. Without it a masked write and a
command to the same burst taken back to back would pass the check together.
A read, full write or packet leaving the issue stage takes no entry, so the
head is not compared with it.

The hit bits are not compared again while the command waits in the issue
stage. Each is masked with the valid bit of its entry, and a hit is resolved
when the entry's write-back is loaded into the issue register, which clears
the entry. Because only the issue stage allocates entries, and it allocates
none while it holds a command, the masked bits are the same as a new compare
would give. The held command can go no earlier than the cycle after its
write-back, and the stack sees them in that order.

A ``WRITE`` stays at the front-end head until its beat has arrived. A
reserved opcode is dropped when it reaches the head, even while the issue
stage holds a command, and never enters the issue stage. Packets go through
the issue stage like a read but issue no PHY command.


Read pipeline
-------------

The read pipeline, counted from the top's PHY input register, is the critical
path of the design. Every codeword bit feeds about half the syndrome bits, and
the match result fans out to 256 correction bits.

.. list-table::
   :header-rows: 1
   :widths: 8 26 40 26

   * - Stage
     - Register
     - Logic in front of it
     - Place
   * - R0
     - top's PHY input register
     - quadrant port to register
     - quadrant north strip
   * - R1
     - syndromes, data
     - 280-input XOR trees
     - tile north band
   * - R2
     - one-hot match, S0, nonzero flag, data, tracker entry
     - 70 constant multiplies and the compares
     - tile middle
   * - R3
     - host output register, merge register, report register
     - correction XOR, fan-out of the match bits and S0 to 256 bits, status,
       byte merge, return-buffer bypass
     - tile south band (host output), middle (merge)

The read latency is 3 cycles against the limit of 6, with the host ready and
the return buffer empty. While a codeword is in R1, the head of the tracker
is its entry. The entry's kind, merge entry, burst address and correction
enable are registered in R2 beside the codeword as the head is popped. They
select the host output register or the merge register, the correction
enable (always on for a masked write's read) and the report address. The
status is formed after R2 from the OR of the match bits and the nonzero
flag, which keeps that OR off the locator's path, and the locator has no
uncorrectable output of its own. The report (``csr_err_*``) is registered in
R3.

A tracker entry is pushed at the end of the issue stage (cycle 2, counted
from the transfer) and popped at the edge that moves its codeword into R2
(the end of cycle 38), 36 edges later. At most one entry is pushed a cycle,
so the tracker has 36 entries. It is full only when an entry was pushed in
each of the last 36 cycles, and then the oldest entry's codeword is in R1 and
frees its slot at the same edge, which hold 6 of section Command path allows
for. A packet is popped when it is handed to the top and can stay longer
than a read, but nothing enters the tracker behind it until it has been
answered. With the stack's fixed return latency, hold 6 therefore never
takes effect.

The three spare cycles are for the wire-bound paths. If placed timing shows
the need, split the syndrome trees over two stages or register the match
before the 256-bit fan-out. Spend none of them before placed timing says so,
and keep any added stage off the merge loop where you can, because each one
adds a cycle to the merge hold, to the credit loop below and to the tracker.


Merge loop
----------

A masked write takes a merge entry in the issue stage and issues a read. When
the codeword returns, the corrected old data is merged with the new bytes in
front of the merge register. The write-back encoder after the merge register
computes the check bits, the poison pattern is applied when the old data was
uncorrectable, and the write-back is loaded into the issue register, which
clears the entry. Counted from the transfer of the masked write:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 2
     - Issue stage. The entry is allocated at the end of the cycle.
   * - 3
     - Read in the tile's issue register
   * - 4
     - Read on the quadrant's ``phy_cmd``
   * - 5 to 35
     - In the stack
   * - 36
     - Codeword on the quadrant's ``phy_rd_cw``
   * - 37, 38, 39
     - R0, R1, R2. The byte merge is in front of the merge register.
   * - 40
     - Merge register, write-back encoder and poison pattern. The
       write-back takes the issue stage's slot.
   * - 41
     - Write-back in the tile's issue register. The entry is free again.
   * - 42
     - Write-back on the quadrant's ``phy_cmd``, 38 cycles after its read

An entry therefore serves one masked write every 39 cycles (cycles 2 to 40),
and by Little's law *D* entries sustain one masked write per 39/*D* cycles.
The target of one per 8 cycles needs at least 5 entries.

That holds only if the write-backs do not stand in the way of the next reads.
If masked writes issue back to back, their *D* write-backs return in *D*
consecutive cycles and take the slot in each, so the first freed entry waits
*D* − 1 cycles for a slot. Each round then lasts 39 + *D* − 1 cycles, which
is 8.6 cycles per masked write with 5 entries and misses the target. The
issue stage therefore never issues a masked write in the cycle right after
another one (hold 3 in section Command path), so two masked-write reads are
never on the PHY port in consecutive cycles. The write-backs then arrive in
alternate cycles and leave a slot beside each, so the round stays at 39
cycles. No throughput is lost, since every masked write needs two slots in
any case.

``MERGE_DEPTH`` is 6. The first synthesis built the tile at both depths:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 22 30

   * - ``MERGE_DEPTH``
     - Cells
     - Flip-flops
     - Cell area
     - Cycles per masked write
   * - 5
     - 32,781
     - 16,000
     - 6,993.6 um²
     - 7.8
   * - 6
     - 33,257
     - 16,322
     - 7,139.4 um²
     - 6.5

Both lie below the planned 38,000 cells. Depth 6 was chosen because it lies
nearer the planned size and leaves margin on the masked-write rate against
the limit of 8 cycles. The tile's trial placement run record gives the
details. The testbench measures the rate as
``masked_write_interval_cycles``.

The read of a masked write is always corrected. If it is uncorrectable, the
old bytes are merged as read and the write-back is poisoned whatever the
correction enable says.


Return buffer and credits
-------------------------

The host read-data channel is a true valid/ready channel, and the stack's
return can't be stalled. Each ``READ`` and ``CFG_READ`` therefore takes a
return credit in the issue stage and gives it back when its beat is
transferred on ``host_rd_*``. Counted from the read's transfer as above, the
credit is taken in cycle 2, the beat is in the host output register in cycle
40 and, with the host ready, is transferred in that cycle. The credit is
back for a read in the issue stage in cycle 41, so each credit serves one
read every 39 cycles. The tile has 39 credits, and reads issue one a cycle
without a credit stall while the host is ready.

With the host stalled, the beats of the 39 reads that hold a credit end up
in the host output register and the return buffer behind it. The buffer
therefore has ``RETURN_DEPTH`` = 38 entries of 258 bits, and the credit count
is ``RETURN_DEPTH`` + 1. A stage added to the read path adds one to both. A
beat from R2 goes straight to the host output register when the buffer is
empty and the register is free or being emptied, and otherwise to the tail
of the buffer. Reads stop in the issue stage when the credits run out, and
no beat is dropped. The buffer is the largest storage in the tile (about
10,000 flip-flops), and the tile's planned size includes it.


Configuration packets
---------------------

A packet passes the front end and the issue stage like a read, but issues
nothing to the stack. At its transfer the tile closes the command channel
(``host_cmd_ready`` low from the next cycle). The packet waits in the tracker
behind the reads issued before it. When it is the oldest entry and R2 is
empty, every earlier read has been decoded. The tile then pops the packet
and pulses ``csr_req`` in the next cycle. The top answers on ``csr_rsp`` two
cycles after the request. The channel opens again in the cycle after the
answer. A ``CFG_READ`` answer is loaded into R2 in that cycle and then takes
the path of a read beat, behind every earlier beat. For a packet that
follows no read in flight:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - Packet transferred. ``host_cmd_ready`` is low from cycle 1.
   * - 1, 2
     - Front-end head, issue stage
   * - 3
     - Oldest in the tracker, with R2 empty. The packet is popped.
   * - 4
     - ``csr_req_valid``
   * - 5
     - The top reads or writes the register
   * - 6
     - ``csr_rsp_valid``. A new ``CONTROL`` value reaches ``csr_correct_en``.
       Last cycle of ``host_cmd_ready`` low.
   * - 7
     - ``host_cmd_ready`` can be high. The answer of a ``CFG_READ`` is in R2.
   * - 8
     - The answer of a ``CFG_READ`` is in the host output register
       (``host_rd_valid``).

Write-backs of earlier masked writes go on while the channel is closed, and
their reads are reported before the packet because they are older in the
tracker. Closing the channel is what makes the enable exact. A read taken
right after a ``CONTROL`` write is in the issue stage no earlier than three
cycles after ``csr_correct_en`` has changed, so it samples the new value, and
no read can be in flight behind a packet when the top applies it. R2 is free
for the answer because no codeword can return while a packet is waiting.

The top's ``ecc_csr`` holds, for each tile, ``CONTROL`` (the correction
enable, reset 1), the saturating 16-bit counts of corrected and uncorrectable
codewords, and the first failing address with its kind. From release 1.3 the
record also holds an overflow bit, set by any report that finds it valid. The
interface document gives the registers and their timing.


Reset and drain
---------------

Every flip-flop has a synchronous reset or none, because the kit's scan
flip-flops have no asynchronous reset. The quadrant's ``rst_n`` passes two
synchronizer flip-flops (``ecc_sync``, not scanned) and then two registers for
each tile (``ecc_reset``), one for the tile itself and one for the top's PHY
register bank and configuration registers of that tile, placed in the south
strip under the tile, so every tile and the top enter and leave reset in the
same cycle. A single register for the whole top missed the clock by 110 ps at
placement, because it drove about 5,700 flip-flops across the quadrant's
width.

A tile in reset clears its control state: the valid bits, skid-buffer and
FIFO counts and pointers, merge entries, return credits, the closed channel
and the drain counter, which is loaded with ``DRAIN_CYCLES``. Apart from the
PHY outputs below, registers that carry only data or addresses have no
reset, and nothing reads them until a valid bit marks them again. The tile
gates ``host_cmd_ready``, ``host_wr_ready`` and ``host_rd_valid`` with its
``rst_n`` input directly, because the registered outputs still hold their
old values in the first cycle of reset and would otherwise take a transfer
that the reset then loses.

On the PHY side, the tile's issue register and the top's PHY output
register both load zeros (valid, ``phy_cmd`` and ``phy_wr_cw``) at the end
of every cycle of reset. The latest PHY command that can execute is
therefore the one on the quadrant's port in the first cycle of reset (cycle
*r*). A command in the tile's issue register in cycle *r* never reaches the
port, and from cycle *r* + 1 the quadrant's PHY outputs are zero until the
tile issues again.

A read may still be in the stack when the reset ends, and its codeword must
not be taken for a new read. The codeword of the read on the port in cycle
*r* reaches the tile from R0 in cycle *r* + 33. A tile is in reset for at
least one cycle and leaves it in cycle *r* + 1 at the earliest, so that
codeword arrives no later than the 33rd cycle of the drain. The tile keeps
its ready outputs low, issues nothing and discards every returning codeword
for ``DRAIN_CYCLES`` = 48 cycles after it leaves reset, which covers the 33
with 15 to spare.


Quadrant top
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``ecc_phy_regs``
     - For one tile, one register stage on ``phy_cmd_valid``, ``phy_cmd``
       and ``phy_wr_cw`` towards the port and on ``phy_rd_valid`` and
       ``phy_rd_cw`` from it (R0), placed under that tile's PHY pins
   * - ``ecc_csr``
     - For each tile, the packet decode and registers, placed in the south
       strip under that tile
   * - ``ecc_reset``
     - The reset synchronizer and the reset registers
   * - ``ecc_clock_mux``
     - Selects ``scan_clk`` when ``scan_mode`` is high. ``scan_mode`` is
       static.

The clock mux and the synchronizer are behind the wrapper modules
``ecc_clock_mux`` and ``ecc_sync``. Their bodies are the only places that
could name kit cells, and the RTL names none. The RTL has no clock gates,
and synthesis infers them from the register enables. The host ports are not
registered in the top and pass through port buffers in the south strip. In
the RTL the scan chain ports are connected in series, tile 0 to tile 7, with
a lock-up latch (``ecc_lockup``, a latch transparent while the clock is low)
after each tile, and carry nothing until the flow inserts the chains.

The top is about 15,000 cells after synthesis: 8 × 602 flip-flops in the PHY
register banks, about 110 flip-flops of registers and request handling for
each tile, and their logic. The port buffers (592 a tile) bring it to about
18,000 placed cells.


Floorplan
---------

The quadrant is a row of eight tiles, tile 0 at the west, with 10 um channels
between them (12 um at most). A strip along the north edge holds the PHY
register banks, and a strip along the south edge holds the host-port buffers,
the configuration and status registers and the reset registers. Every tile is
placed unmirrored (R0), so every keep-out is at a tile's northeast corner.

**Tile outline.** The core is sized from the predicted placed area, not the
synthesized one. A tile is about 15,000 flip-flops (about 10,000 of them in
the return buffer) and 23,000 other cells. After the scan swap (``DFFHQNx1`` at
0.29 um² to ``SDFHx1`` at 0.36 um²) that is about 5,500 um² of flip-flops
and 2,800 um² of logic, 8,300 um² in all. The clock tree and timing repair
add 8 to 24% on ASAP7, which puts the placed area at about 9,500 um², taps
included. Utilization is the placed cell area (taps included, fill and decap
excluded) over the core area less the keep-out, and the keep-out takes
0.3 × 0.3 = 9% of the core. At 52% the core is
9,500/(0.52 × 0.91) = 20,100 um², which at 3:2 is 173.5 by 115.7 um. The tile
is therefore 174 by 116 um, rounded to whole sites and rows, and its keep-out
is 52.2 by 34.8 um. Sign-off's own utilization divides by the whole core and
reads about 47% for the same design. The floorplan script computes the 52%
figure, and the README names both.

**Keep-out.** The TSV keep-out is the northeast 30% of the width by 30% of the
height of each tile. It has no rows, no cells and no metal on any layer (M1
to M9), and no bump overlaps it. The tile's straps stop at its edge, and so
do the top's M7 straps and M8 and M9 meshes.

**Pins.** Host pins are on the south edge and PHY pins on the north edge, so
the data flows through the tile in vertical bit slices. The keep-out takes
the east 30% of the north edge, so the PHY pins share the rest.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Edge of the tile
     - Pins
     - Count and mean pitch
   * - South
     - ``host_*``, ``csr_*``, ``rst_n``, ``scan_en``, in byte order
     - 688 on 174 um, 0.25 um
   * - North, west 70%
     - ``phy_*`` in symbol order with the check symbols in the middle, and
       ``clk`` among the check symbols
     - 603 on 122 um, 0.20 um
   * - West
     - ``scan_in``
     - 16
   * - East, south 70%
     - ``scan_out``
     - 16

The quadrant's PHY pins of each tile lie within the x-span of that tile's own
PHY pins, so the PHY buses run straight north through the register bank, and
the quadrant's host pins of each tile lie within that tile's span on the
south edge. ``mclk`` is at the middle of the north edge. ``rst_n``,
``scan_clk``, ``scan_mode`` and ``scan_en`` are at the middle of the south
edge. ``scan_in`` is on the west edge and ``scan_out`` on the east edge.

**Inside the tile.** The syndrome trees, the PHY-side logic and the issue
register sit in the north band beside the keep-out, the locator, the merge
entries and the merge register in the middle, and the command front end, the
return buffer and the host output register in the south band. The densest
switching is in the north band beside the keep-out, where the grid has a hole
and no bump.

**Quadrant outline.** The row is 8 × 174 + 7 × 10 = 1,462 um, plus 4 um at
each end. A PHY bank is 602 flip-flops, about 220 um² under a 122-um span,
which is under 4 um of rows at 50%. The north strip is 6 um to leave room for
pin access. The south strip holds 592 port buffers and about 110 register
bits for each tile, under 2 um of rows, and is also 6 um for the pin access
of 592 host pins a tile. The quadrant is therefore about 1,470 by 130 um,
11.3:1, close to the required 12:1. The quadrant's trial placement gave a
die of 1,475.95 by 131.22 um from the placed tile of 174.744 by 117.18 um.

**Buffer lanes.** The PHY banks, the configuration registers and the host
port buffers are fenced into their strips, but each fence stops two rows
short of the tiles, so that a free lane runs the whole length of both strips
and joins the channels. The repair puts the buffers of long nets there, above
all the reset copies' net from the middle channel to both ends of the row.
Without the lanes these buffers could stand only in the channels, 185 um
apart, and the trial placement missed the clock by 460 ps.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Clock
     - Period
     - Mode
     - Notes
   * - ``mclk``
     - 909 ps
     - ``func``
     - 1.1 GHz rounded down to the picosecond
   * - ``scan_clk``
     - 10 ns
     - ``shift``
     - Asynchronous to ``mclk``, shift only

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1 and ``scan_clk`` drives every register. In the tile both clocks are
created on the port ``clk``, ``mclk`` in ``func`` and ``scan_clk`` in
``shift``. Setup uncertainty is 27 ps and hold uncertainty 8 ps for both
clocks, since ``scan_clk`` takes the functional tree. Setup is checked at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% early and late derates on
cells and nets.

In the quadrant's constraints the tiles' ``clk`` pins take more hold
uncertainty than the clock's own, for what the tiles' timing views leave out
of a hold check; section Timing models of both levels derives the figure.

``mclk`` enters at the middle of the north edge, over the central channel
between tiles 3 and 4. The clock mux sits at the root, and ``scan_clk`` comes
to it up the central channel from the south edge. In the layout the mux is one
OA22 cell on which each clock has one pin: synthesis adds a redundant
consensus term, which would put each clock on two pins and let timing take
its early and late arcs from different pins, and the floorplan takes it out.
The mux and both clock port buffers are low-threshold cells, since their
delay counts into every register's latency.

The top's clock is a designed trunk (``flow/clock_trunk.tcl``). A root
buffer beside the mux drives a one-dimensional H-tree along the lane above
the tiles in the north strip: to the middle of each half of the row, then to
the middle of each pair of tiles, then to a tap directly above each tile's
``clk`` pin. The root stands at the midpoint of the eight ``clk`` pins, so
every tap is the same wire length from it and has the same cells ahead of it.
Repeaters stand at most 185 um apart, and every trunk cell is a BUFx24 at low
threshold, placed by the script and fixed. The trunk's nets are assigned a
rule of double width and spacing, but the router does not build it, so the
trunk is at the default width. Clock nets that reach no register route on M6
and M7 alone. Each tap drives its tile's ``clk`` pin, a bank root for the
top's registers that serve the tile, and a root for the lock-up latches after
the tile. The registers are taken by position: the tile's PHY register bank
above it and its share of the south strip with the configuration and status
registers and the reset copies. The tree builder builds only the trees below
the bank and latch roots. Each bank's tree then gets delay buffers at its
head (``flow/clock_balance.tcl``) until its registers' mean arrival meets the
tile's registers at SS, which are the arrival at the tile's ``clk`` pin plus
the tile's own insertion delay from its timing view (245.5 ps at SS). The
offset between the two was chosen from flat timing on the host inputs: with
the banks 11 ps later, setup at SS fell by 12.7 ps and hold at FF by
3.3 ps, since the top's hold repair pads to its own margin against the
tile's views, so the banks aim at no offset. The
latches are not delayed: each passes a chain's bit from one tile to the next
in half a cycle, which the banks' delay would use up. Their root stands in the
middle of its latches in the channel. A latch that the tree builder hangs on a
leaf more than 100 um away (``CLOCK_LATCH_REACH``) moves to the nearest leaf of
the same root, since sign-off's clock check holds the slew at every register
and latch clock pin to 60 ps (quadrant run 17 read 66.7 ps at TT on two latches
144 and 159 um from their leaf). Scan shift uses the same trunk, since
``scan_clk`` joins it at the mux.

The port budgets of both levels count from the mean clock arrival at the
level's own rising-edge registers, midway between early and late, at each
corner. For the quadrant that is the top's registers alone, and the tiles'
registers are left out. Sign-off's constraint helper computes it so in the
quadrant's own timing, where the tiles are hardened blocks, and flat timing
(``flow/flat_timing.tcl``) takes the same set and uses the top register
nearest its mean as the reference. The trunk and the bank delay keep the
tiles' registers close to that mean at both corners, so the tile's own
budgets hold across the boundary. Port registers must stay within sign-off's skew
window around the mean, so neither level may skew them for timing.

Sign-off resolves each port budget against one reference register, the top
register nearest that mean. The table gives the arrival of the reference that
each kind of delay counts from, as sign-off's timer reads it at each corner.
Flat timing and the hand-off views write the same numbers for their corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Delay
     - Counts from
     - Reconvergence credit
   * - Input, ``-max``
     - the reference's late arrival
     - none
   * - Input, ``-min``
     - the reference's early arrival
     - none
   * - Output, ``-max``
     - the reference's late arrival
     - none
   * - Output, ``-min``
     - the reference's early arrival
     - none

Hold at the top
~~~~~~~~~~~~~~~

The top's hold padding comes from the port budgets. The top's registers are
clocked about 643 ps after ``mclk`` at SS and 418 ps at FF, and with minimum
port delays of 0 the 5% derates on that latency set the hold need of every port
path. Before any repair, the 2,248 PHY input registers miss hold at FF by up to
62 ps in ``func`` and 65 ps in ``shift`` mode, and every other class of path
meets it. Release 1.0 padded them with 10,672 hold buffers, 2,718 of them on
the PHY write outputs, which never needed them.

The layout repairs hold as follows. No constraint, uncertainty, derate or
budget is changed for it, and no exception is added.

* After the clock tree and again after global routing, setup is repaired
  first with the kit's hold cells (HB1xp67 to HB4xp67) barred. Hold is then
  repaired alone, with the hold cells freed for that repair only, in ``func``
  mode and then in ``shift`` mode (``flow/hold_repair.tcl``). The ``shift``
  pass may not size cells down, because it times the functional paths against
  the 10 ns ``scan_clk`` and cannot see their setup.
* The repair after the tree places most cells, in one pass with the largest
  delay cells. It aims at 18 ps in ``func`` and 15 ps in ``shift`` mode on its
  own reading, since ``shift`` reads the port paths 1 to 3 ps worse.
* The repair after global routing repairs setup first and then hold, and the
  hold repair mends misses only. At a margin of 0 or more
  the layout tool also pads every end that meets it narrowly, for coupling that
  sign-off does not time, which cost 1,000 to 1,500 cells a pass in trials.
* The layout tool reads hold into the tiles better before routing than
  sign-off reads it after. Release 1.0's routed quadrant put the tiles' ``clk``
  pins 41 ps early at FF on the placement estimate and the reference register
  24 ps early; on release 1.2's quadrant trial t4, global routing read 10,534
  of the tiles' 10,544 input pins and edges better than the routed layout, by up
  to 24.8 ps. The functional pass after global routing therefore gives the
  tiles' ``clk`` pins ``TILE_HOLD_ALLOWANCE`` more hold uncertainty than the
  constraints, derived in section Timing models of both levels. The ``shift``
  pass gets none, so that it does not pad the host inputs, whose setup it cannot
  see.
* Both modes hold ``scan_en`` constant, so the timer gives its tree no
  transition. After the hold repairs at global routing, a last design repair
  runs with the case analysis taken off ``scan_en``
  (``DESIGN_REPAIR_FREE_INPUTS``), since the setup repair had shrunk a buffer of
  that tree below the slew limit (release 1.2, trials t2 and t3).
* Setup into the tiles is guarded in every repair that can pad a path into
  them, by 26 ps more setup uncertainty at the tiles' ``clk`` pins
  (``TILE_SETUP_GUARD``, derived in section Timing models of both levels).
* The layout tool counts a ``-min`` output delay from the reference's late
  arrival and credits the common clock path, and read the PHY write outputs
  about 42 ps worse at FF than sign-off (``phy_wr_cw``, +4.6 ps against
  +46.2 ps on release 1.0's routed layout). For each hold pass, each ``-min``
  output delay is set again as a number, the budget less the reference's early
  arrival at FF in that mode, from the tree of that stage. These numbers and
  the raised uncertainty live only in the repair's session. At SS they read the
  outputs' hold looser than sign-off does, where the outputs keep more than
  40 ps.

The clock latency is not changed in this release. The port buffer and mux take
about 102 ps and the trunk about 328 ps at SS (55 ps and 234 ps at FF), and
100 ps less at SS would take about 3 ps off each PHY input's hold need at FF.
A change there also moves the tiles and the banks together, and the bank
balance would need a flat setup run.

The targets of release 1.1 are hold at FF of at least +5 ps at the quadrant in
both modes, on sign-off's reading and in flat timing, at most 8,000 hold
buffers at the top, and less power under the virus workload than release 1.0's
135.83 mW, with every target of release 1.0 held. Where the margin and the
count conflict, the margin wins. The hold and power targets are goals of the
quadrant's sign-off configuration, ``make flat-timing`` holds flat hold to
+5 ps, and ``make quadrant-census`` holds the count.


Timing models of both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level hands its parent a timing view per corner, and the parent's own
timing reads the level through it: the quadrant's timing reads the eight
tiles through the tile's views, and chip integration reads the quadrant
through its hand-off views. Release 1.1's views were written by the layout
tool's timing-model writer from a session without derates, and the quadrant's
timing read setup into a tile 11 to 26 ps better than flat timing on the host
inputs and hold at FF 7.5 to 14.9 ps better (release 1.1's layouts, every pin
and edge, ``make views-compare``). The repairs then needed a 55 ps setup guard
and the constraints 14 ps of hold uncertainty at the tiles' ``clk`` pins.

What the installed writer makes was read from its output before any change:

* Setup and hold arcs are tables of 8 by 8 values, by the ``clk`` pin's
  transition (0 to about 308 ps) and by the input's own (0 ps to the pin's
  maximum transition, about 320 ps), on 660 of the tile's inputs.
* Delay arcs from ``clk`` are tables by the clock's transition and the load,
  each with a second, earlier arc in a group with an ``sdf_cond``, which the
  parent takes for hold. Six inputs have combinational arcs.
* The writer keeps the session's derates, where the plan had expected it to set
  them aside (design review, row 38), and then derates its delay arcs too,
  which the parent derates again.

The views therefore count as follows:

* Each setup and hold arc counts the paths inside the level with the level's
  own 5% derates: late data and early clock for setup, early data and late
  clock for hold. Its values are measured per input, edge and table point in a
  session of the same layout with the level's derates
  (``flow/view_checks.tcl``): each input arrives at 0 against the ``clk``
  pin's edge, both transitions are set by ``set_input_transition``, no
  uncertainty is set, and a setup check is the period less the setup slack, a
  hold check 0 less the hold slack. A project
  script writes them into the writer's tables (``flow/view_arcs.py``). Measured
  without derates, the same session gives the writer's own tables within
  -1.2 to +5.4 ps (mean +0.07 ps, tile run 16 at FF); the writer's derated
  session gives the measured derated tables within -5.6 to +1.8 ps.
* Each delay arc keeps the writer's value from a session without derates, so
  that the parent's derates count it once.
* Both are timed on sign-off's extraction of the corner, which flat timing
  reads too. The layout tool's own extraction, which release 1.1's views used,
  read hold into the tiles up to 9.5 ps differently (release 1.1's layouts);
  the tile's views are written after the tile's sign-off for that reason.
* Since every arc is a table, no single transition is chosen for it: each arc
  holds every data edge from 0 ps to the pin's maximum transition, and every
  ``clk`` edge in the table's range. The comparison below fails where a layout
  delivers an edge outside an arc's table, faster than its first point or
  slower than its last point or the pin's maximum transition, so no arc is
  read beyond its table. The quadrant's hand-off views follow the same rule,
  with hold arcs from 0 ps.

``make views-compare`` reads the quadrant twice on the same routed layouts,
once with the tiles as their views and once flat, and compares every pin of
every tile and edge (``flow/pin_timing.tcl``, ``flow/compare_views.py``):
setup at SS and hold at SS and FF. In ``func`` mode no pin may read more than
0.5 ps better than flat timing, a tile's host input at most 3 ps worse, and any
other pin at most 10 ps worse. It also reads flat timing with the tiles'
derates taken off, on every cell or on the clock trees alone, which splits
each difference into the derate on the tile's insertion, the derate on the
path inside the tile, and the rest. ``make views-compare-bad`` shows it failing
on a view with one hold arc's derate taken out, on a pin that is not its
class's worst, and on a view whose arcs on that pin hold no edge as fast as
the layout delivers.

The tile's port nets are kept short, so that a single pin capacitance
describes them. After global placement each port buffer moves to its pin and
the legaliser gives it the nearest free site, and ahead of the tree the ``clk``
pin gets a BUFx12f beside it, behind which the tree is built
(``flow/port_buffers.tcl``, ``flow/clock_port_buffer.tcl``). The plan check
holds every port's first cell within 5 um of its pin. Release 1.2's first tile
had its input buffers up to 68 um from their pins and the root of its tree
56 to 64 um from ``clk``, and its views read hold up to 7.2 ps better and setup
up to 11.7 ps worse than flat timing, from those nets' lumped load.

The allowances follow from the comparison, each from the largest difference
of any single pin and edge, in either mode:

* The tiles' ``clk`` pins take the clock's 8 ps of hold uncertainty plus the
  largest hold optimism at FF of the tiles' views on any input, rounded up to
  the picosecond, and at least the comparison's limit of 0.5 ps: 0.1 ps on
  quadrant trial t4, so 9 ps in all (14 ps on release 1.2's first layouts, for
  5.3 ps on ``csr_rsp_data``). A pin's own uncertainty replaces the clock's for
  setup as well, so the pins also take the clock's 27 ps of setup uncertainty.
  Without it, sign-off had read setup into the tiles 27 ps better than flat
  timing since release 1.0.
* The repairs' setup guard at the tiles' ``clk`` pins (``TILE_SETUP_GUARD``,
  26 ps) is the largest setup optimism at SS of the tiles' views on any input
  (none, in q1, q2 and t4), plus the 15 ps that flat setup must keep, plus 11 ps
  by which flat setup after routing came out under the guard in q1
  (``host_cmd_valid`` into tile 3: +12.5 ps under 23 ps). The views' share of
  it is 0 ps; the rest stays for the flat setup target.
* The repair's hold allowance after global routing (``TILE_HOLD_ALLOWANCE``,
  30 ps) is the 5 ps that sign-off's hold is to keep plus the largest
  difference of any single tile input pin and edge between the layout tool's
  reading after global routing and the routed view reading: 24.8 ps on t4
  (``scan_in[6]`` of tile 6), 22.3 ps on t5 and 22.7 ps on t6. The constraints'
  own uncertainty at the pins cancels out of it. ``make quadrant-grt-hold``
  measures it on every layout and fails where the allowance is short. A trunk
  without its rule of double width and spacing, which the router does not
  build, did not bring the estimate nearer (16.7 against 16.9 ps on the pins
  read within 60 ps) and lost flat setup (t2); the estimate's cause is not
  found.

On release 1.2's layouts (tile s2, quadrant t6) the tiles' views read every
pin and edge within 1.0 ps worse and 0.2 ps better than flat timing in the
trials, and the comparison passes. The quadrant's hand-off views read between
3.6 ps worse and 1.2 ps better than flat timing at its ports (t6), and miss
the limit on 268 of 76,854 items; that cause is not traced.

``host_cmd`` bits 38 and 39 (the opcode) reach the command registers straight
from their input buffers and the channel's closed flag and command space
through four gates. In tile run 16 the tile's hold repair padded them ahead
of the input buffer, on the port's own net, with three BUFx4 (124 ps at SS),
because the command registers were short; that padding lay on the path into
``front.closed`` too, whose flat setup read +4.5 ps in release 1.1. The tile
now keeps those two nets out of its repairs, so that the padding goes behind
the input buffer onto the short branches alone, and their minimum input delay
is -30 ps, 10 ps below the other host inputs, which the long branches absorb
without padding (25 ps or more of hold at FF left). A trial at -50 ps padded
the long branches too.

Port budgets
------------

Sign-off counts port budgets from the mean clock arrival at the registers, so
the insertion delay of either level cancels, and each budget below is a
share of the 909 ps cycle between a register in one level and a register in
the other. The tile's SDC uses these figures. Minimum delays are 0 except
where the table gives one. The figures assume about 110 ps of clock to
output and about 40 ps of setup for an ASAP7 flip-flop at SS, and about
50 ps for a port buffer with its load.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Tile ports
     - Input
     - Output
     - Derivation
   * - ``host_*``
     - 470 ps, min -20 ps
     - 470 ps
     - The quadrant's 410 ps, plus 60 ps for the top's port buffer and the
       wire across the south strip. The tile keeps 412 ps less uncertainty.
       The inputs' minimum of -20 ps makes the tile pad its own short paths,
       which release 1.0's views read about 10 ps too well at FF. Bits 38
       and 39 of ``host_cmd`` and ``host_rd_ready`` take -30 ps, padded
       behind their input buffers (Clocking, Timing models of both levels).
   * - ``phy_rd_valid``, ``phy_rd_cw``
     - 150 ps
     -
     - From R0 right above the pins: clock to output, 10 ps of wire and
       30 ps for skew. The syndrome trees keep the rest of the cycle.
   * - ``phy_cmd_valid``, ``phy_cmd``, ``phy_wr_cw``
     -
     - 200 ps
     - To the PHY output register right above the pins: wire, setup and
       skew (80 ps) with room for one repeater
   * - ``csr_rsp_valid``, ``csr_rsp_data``, ``csr_correct_en``, ``rst_n``
     - 200 ps
     -
     - From registers in the south strip under the tile: clock to output,
       one buffer and skew
   * - ``csr_req_*``, ``csr_err_*``
     -
     - 450 ps
     - Into the top's logic under the tile: wire and buffer, the 16-bit
       saturating increment and first-fail capture, setup and skew
   * - ``scan_in`` (``shift``)
     - 5.5 ns, min 5.0 ns
     -
     - From a lock-up latch that opens at the falling edge of ``scan_clk``
   * - ``scan_out`` (``shift``)
     -
     - 1.0 ns
     - Into the next lock-up latch, which closes at the rising edge
   * - ``scan_en`` (``shift``)
     - 3.0 ns
     -
     - The quadrant's 2.0 ns and up to 1.0 ns in the top's buffer tree

Two paths need care. ``rst_n`` reaches ``host_cmd_ready``, ``host_wr_ready``
and ``host_rd_valid`` through one AND gate, and 200 + 470 ps of budget leaves
the tile 212 ps for that gate and its buffer. ``host_rd_ready`` loads the
host output register and advances the return buffer, a fan-out of about 600
that must fit in the 412 ps. The buffer's next count and its slot write
enables are therefore formed for both outcomes ahead of it, and
``host_rd_ready`` only selects between them. At the quadrant, ``scan_in``
and ``scan_out`` have 3.0 ns of input and output delay in ``shift`` mode,
``scan_en`` and ``scan_mode`` are held at 1 there, and ``rst_n`` is bounded to
one ``mclk`` period into the first synchronizer flip-flop. The tile's 3.0 ns
on ``scan_en`` leaves the quadrant 2.0 ns for the edge of ``scan_en`` ahead
of the first shift, which the tester sets, and up to 1.0 ns for the top's
buffer tree.


Scan
----

Every flip-flop except the two of the reset synchronizer is a scan
flip-flop. Each tile has 16 chains, stitched by placement, of about 950
flip-flops each. The quadrant's chain *k* runs from ``scan_in[k]`` through
chain *k* of tiles 0 to 7, then through the top's own segment, to
``scan_out[k]``. A lock-up latch, transparent while the clock is low, follows
each tile: between each pair of tiles, and between tile 7 and the top's
segment. The latch gives the next segment half a cycle of hold margin against
the skew between the levels. The latches are in the RTL, so that each tile's
``scan_in`` pins are driven in the layout exactly as in the RTL, and the
layout stitches the top's segment between the last latch and ``scan_out[k]``.
``scan_en`` gets a buffer tree in the top and in each tile.


Power
-----

The tile's grid is M1 and M2 rails along the rows with M5 and M6 straps, and
its supply pins are its M6 straps. The top's grid is M7 straps that meet the
tiles' M6 pins, and M8 and M9 meshes fed by a bump array at 45 um pitch over
the whole quadrant, VDD and VSS alternating. No strap of either level and no
bump lies over a keep-out. Sign-off's IR check is fed at the bump positions,
each bump as a grid of points across its 16 um pad, never as one point and
never over all straps.

The limit is 3% of the supply per rail at 1.2 times the power of the virus
workload. Drop is linear in current, so that is 3%/1.2 = 2.5% at the
workload's own power, which the sign-off runs of both levels use: each takes
its power from the workload run's activity between the figures
``virus_start_ns`` and ``virus_end_ns``, the virus window alone. The drops of
the two levels add. The tile, fed over its M6 pins, holds 0.5% (its own grid drops
about 0.2%), and the quadrant, from the bumps to the tiles' pins and the
top's cells, holds 2.0%. At the nominal 0.7 V these are 3.5 mV and 14 mV. The
quadrant's share is the larger because it loses bumps to the keep-outs. A pad
overlaps a keep-out whenever its centre is within 8 um of it, a window of
68.2 by 50.8 um, which is wider and taller than the pitch, so at least one
bump position of every tile's span falls on its keep-out at any offset of the
array. In the virus window a tile draws 16.57 mW, 0.85 W/mm² over its die,
and the quadrant 156.0 mW, about 223 mA (release 1.3's sign-off with the
tile's power in the window, ``runs/virus_window_power.rst``).

Release 1.1's power goal for the quadrant, below release 1.0's 135.83 mW,
was set when the tile's sign-off took its power over the whole workload run
(13.91 mW, quadrant 134.70 mW). Taken in the window, the quadrant misses it
by about 20 mW with the layout unchanged. The goal stands, and the miss is
listed as pending with both figures.

In the quadrant's analysis each tile is a hardened block, and its current is
the tile's own sign-off power under the same workload, drawn at a single node
at the tile's centre (the dot in the middle of each tile on the quadrant's
maps). The top's straps carry it there over the tile, so the quadrant's figure
is the drop from the bumps to the tiles' centres and to the top's own cells.
It does not show how the tile's current spreads over its M6 pins, which the
tile's own analysis covers from those pins inward with each pin held at the
supply. The combined figure adds the tile's worst drop to the quadrant's worst
drop anywhere, so it bounds the drop at any tile cell, since the quadrant's
drop at a tile's pins is at most its worst. The single node is pessimistic
for the tile's pins, as the whole tile's current is drawn at one point of the
top's straps, and on VSS it can be the quadrant's worst point.
``flow/ir_combined.py`` takes both figures per rail from the two
sign-off reports, multiplies their sum by 1.2, and fails above 3%.


What the first synthesis must confirm
-------------------------------------

Several figures above are estimates, and the first synthesis and placement
confirm or replace them. The tile's trial placement run record gives the
tile's results so far. It ran synthesis and placement without the clock
tree or routing, and the top has not been run.

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Figure
     - Estimate
     - Tile trial placement
     - Decides
   * - Tile cells and flip-flops
     - 38,000 and 15,000 with the return buffer
     - 33,257 and 16,322 after synthesis
     - Tile outline
   * - Tile placed area
     - 9,500 um²
     - 9,662 um² predicted from synthesis, 8,672.7 um² (taps aside) before
       the clock tree
     - Tile outline, quadrant outline
   * - ``MERGE_DEPTH``
     - 5 or 6
     - 6 (section Merge loop)
     - Masked-write rate and tile size
   * - Top cells
     - 15,000 synthesized, 18,000 placed
     - not yet run
     - Strip heights
   * - Slack of R0 to R1 and R2 to R3 after placement
     - met without added stages
     - met with ideal clocks (syndrome trees +39.6 ps, worst path of the
       tile +4.1 ps)
     - Whether a spare latency cycle is spent
   * - Share of SLVT cells
     - at most 25% at each level
     - 2.2% in the tile, top not yet run
     - Threshold mix
   * - Tile power under the virus
     - 18 mW
     - not yet run
     - Grid and bump plan


Model checking
--------------

The ordering rules of the command stream are checked in two Murphi models at
the smallest size at which requests collide. ``make model`` generates,
compiles and runs both, and fails if either finds an error or runs past five
minutes.

The message model (``model/ecc_messages.m``) has the host, the tile's front
end, issue, merge entries, tracker, credits and return buffer, the top's
registers and the stack as units that exchange messages in any order the
rules allow, with one reset in each run. A message that its receiver does not
expect is an error (a codeword with no read in flight, a codeword while a
packet is the oldest entry, an answer with no packet, a read beat with no
command). The pipeline model (``model/ecc_pipeline.m``) clocks the tile's
registers cycle by cycle, with the stalls and the bypass of section Command
path, the write-back priority, the packet handling of section Configuration
packets (the answer of a ``CFG_READ`` enters R2) and the return-buffer
bypass. Both compare every read beat and packet answer with the result of
the same commands applied in order, hold the stack and registers to that
result whenever the tile is idle, check that no two merge entries hold one
burst and that every return credit is accounted for, and look for deadlock.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Model
     - Size
     - Result
   * - Messages
     - 2 bursts, 2 merge entries, 1 return credit, 2 commands outstanding,
       1 reset
     - No error, about 4.1 million states
   * - Pipeline
     - 2 bursts, 2 merge entries, 1 return credit, 2 commands outstanding,
       stack return 2 cycles after the port
     - No error, about 2.7 million states

A burst is modelled as two bytes of one bit and an error state (clean, one
bad symbol, two bad symbols). Full writes write 00 or 11, with or without bad
symbols, and masked writes write a 1 into one byte, which is enough to tell
every order of two writes to one burst apart. A ``CONTROL`` write carries its
value in its address bits, so it meets bursts 0 and 1 in the pending-address
check, as in the design. The message model executes each PHY command when it
is issued, which keeps the stack's order because the PHY command channel is
in order. It counts a report at the top when the codeword is decoded and ends
the drain only when no codeword of a read from before the reset is left,
which are the timing rules of sections Top's answer (in the interface
document) and Reset and drain. The message model holds a command while its
tracker is full, as the tile does. The pipeline model's tracker has room for
every credit and merge entry and one packet, and the model asserts that it
never overflows. The model therefore leaves out the tracker-full hold (hold
6 of section Command path).

``make model-variants`` runs each model with one rule of this specification
turned off and expects a counterexample. Each counterexample is a case of the
``+test=counterexamples`` run.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Rule turned off
     - Counterexample
     - Testbench case
   * - Compare with a masked write leaving the issue stage (pipeline)
     - Two masked writes to one burst in consecutive cycles both take an
       entry. The second merges into the old data and the first write's
       byte is lost.
     - Masked writes to byte 0 and byte 1 of one burst in consecutive cycles,
       then a ``READ`` of it, which must return both bytes. Also a masked
       write and a ``READ`` of the same burst in consecutive cycles.
   * - Close the channel after a packet (pipeline)
     - A full write with one bad symbol, then a ``CONTROL`` write of 0 and
       a ``READ`` of that burst in consecutive cycles. The read samples the old
       enable and returns 2'b01 where 2'b10 is due.
     - That sequence, and the reverse: correction off, a ``READ``, a
       ``CONTROL`` write of 1 and a ``READ`` of a burst with one bad symbol,
       back to back. ``host_cmd_ready`` must be low after each packet until
       its answer.
   * - Close the channel after a packet (messages)
     - A ``READ``, a ``CONTROL`` write and a second ``READ``. The second
       read's codeword returns while the packet is still the oldest entry.
     - Covered by the case above
   * - Host drops the beats it owes at reset (messages)
     - Two full writes, a reset before their beats, then the old beat is
       sent. The next ``WRITE`` is joined with it and a ``READ`` returns the
       wrong data.
     - A ``WRITE`` accepted, reset before its beat, then a ``WRITE`` and a
       ``READ`` of the same burst, which must return the second write's data
   * - Report counted before a later request (messages)
     - A ``READ`` of a burst with one bad symbol and a ``CFG_READ`` of
       ``CORRECTED_COUNT`` right after it. The count reads 0.
     - That sequence, back to back. The count must read 1.
   * - Drain outlasts the reads in flight (messages)
     - A ``READ`` is issued, a reset follows, and the drain ends before its
       codeword. The old codeword is taken for the next read.
     - A reset in the cycle after a ``READ`` leaves the tile, then a
       ``READ`` of another burst in the first cycle that ``host_cmd_ready``
       is high. It must return that burst's data.

Two rules showed no failure when turned off. The spacing of masked writes is
for the rate alone, and the model confirms that it changes no outcome. The
write-back priority needs three commands outstanding before a merge result
can overrun a waiting one, which is beyond the model's size. It stays because
returns can't be stalled, so the merge register must empty in every cycle.

The models leave out the code's arithmetic, which the Python model checks,
and the cycle counts of the real pipeline (the stack returns after 2 cycles,
not 32), so they say nothing about rates. The message model leaves out write
beats sent ahead of their commands, reserved opcodes, the first-fail
registers and clears, counts above 1, three or more bad symbols and more than
one reset in a run. The pipeline model leaves out reset and drain, the
write-data channel (each write carries its beat), poisoned bursts and the
uncorrectable count.


Verification
------------

The reference models are ``model/ecc_code.py`` for the code and
``model/ecc_stream.py`` for one tile's command stream at transaction level.
The quadrant's self-checking testbench drives all eight tiles against a stack
model (in order, 32-cycle return, single- and double-symbol error injection)
and is written from this specification and the interface document. Its runs
are named by their plusargs: ``+test=code``, ``+test=random +seed=1``,
``+test=random +seed=2``, ``+test=hazards``, ``+test=config``,
``+test=stalls``, ``+test=reset``, ``+test=masked``,
``+test=counterexamples`` and ``+test=workload``. The workload run, under
50,000 cycles, fills the read set, runs a stretch of full writes and
corrected reads for the throughput figure, then the virus workload (every
tile alternating full writes with reads that carry one corrected symbol, data
complemented every burst, a masked write merging every eighth command)
between its figures ``virus_start_ns`` and ``virus_end_ns``, and last a
stretch of masked writes alone. It prints the three figures that the
interface document defines, and both levels take their power in its virus
window.

Release 1.3's testbench, built from release 1.2's with the patch in ``eco/``,
adds ``+test=overflow``. It sends second reports after a first (corrected after
corrected, uncorrectable after corrected, corrected after uncorrectable), a
report in the cycle after the first capture, clears through each of the two
first-fail registers, a quadrant reset in mid-traffic with overflow set and a
``CFG_READ`` of ``FIRST_FAIL_STATUS`` in the first cycle after it, and reports
while both counts are saturated, and checks each answer against a stated value.
A clear and a report of one tile in the same cycle cannot be driven from the
quadrant's ports, because the packet order keeps them apart, so the run tests
them two cycles apart on both sides.


Release 1.3: the overflow bit as an ECO
---------------------------------------

Release 1.3 adds bit 2 (overflow) to ``FIRST_FAIL_STATUS`` in each of the
eight ``ecc_csr`` instances and changes nothing else. It is built as a late
change to a released block. Release 1.2's RTL, constraints, scripts and sign-off
configurations stay as they are, so ``make`` still rebuilds release 1.2 and
signs it off. The change is a set of patches in ``eco/`` (RTL, reference model
and testbench), which ``make eco-sources`` applies to a copy in the build
folder, and an ECO on release 1.2's routed quadrant:

1. The rebuilt release 1.2 outputs that the ECO reads (both levels' routed DEFs,
   the tile's abstract and timing views, the quadrant's synthesized netlist and
   its chain table) are compared with the SHA-256 sums in
   ``eco/release_1_2.sha256``, and the ECO stops on any difference.
2. The patched top is synthesized as release 1.2's top was. An equivalence run
   of the frozen netlist against the patched one, register by register, names
   the registers whose next state changed (``csr_rsp_data[2]`` of each tile)
   and those that are new (``first_fail_overflow`` of each tile).
3. The fan-in cones of those registers are taken from the patched netlist up
   to the nets that the frozen netlist already has, matched by structure
   (``flow/eco_cones.py``), and copied into the routed database. The old
   read-select gates that nothing reads any more are removed.
4. Each new cell joins its tile's configuration fence group and is legalized
   beside its target with every other cell locked, in fill cells' place. Each
   new flip-flop is the scan flip-flop of its neighbours, clocked from the
   nearest leaf of its tile's bank and stitched after the nearest flip-flop of
   the top's segment of a chain. The scan-enable nets that the new flip-flops
   load get a design repair with ``scan_en`` free.
5. The new and changed nets are routed incrementally, with the timing loaded,
   and the ECO writes its own chain table (``flow/eco_edit.tcl``).

The ECO's sign-off configuration, ``signoff/ecc_quadrant_eco1.toml``, holds
the quadrant's limits unchanged and a ``[frozen]`` table against release 1.2's
routed DEF. Its targets are release 1.2's, with at most twice the patch's own
cells added (the cones' 127 cells), no start cell moved, and the ports, pins,
pin order and outline unchanged.
