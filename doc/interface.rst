ECC quadrant interface
======================

The quadrant ``ecc_quadrant`` sits between an HBM controller and the PHY of
eight pseudo-channels. Each pseudo-channel has its own tile ``ecc_tile`` with
a host side (commands, write data and read data on valid/ready channels) and a
PHY side (commands and 280-bit codewords). The specification describes the
design behind these ports.


Conventions
-----------

Every port except ``rst_n``, ``scan_mode`` and the scan ports is synchronous to
the rising edge of ``mclk``. Cycle *n* is the clock period that begins at
rising edge *n*, and a signal "in cycle *n*" is the value that edge *n* + 1
samples. A transfer on a valid/ready channel takes place in every cycle in
which both valid and ready are high. The host may change or withdraw a
command or write beat that has not been transferred. A read beat, once on
``host_rd_*``, stays unchanged until it is transferred or a reset cancels it.

Bit *k* of a one-bit-per-tile quadrant port belongs to tile *k*. A wider
quadrant port holds tile *t* in bits ``[t*W +: W]``, where *W* is the tile's
width in the tables below.

A burst is 256 data bits. Byte *k* is ``data[8*k +: 8]``. A codeword is 35
symbols of 8 bits, and symbol *i* is ``cw[8*i +: 8]``. Symbols 0 to 2 are the
check symbols and data byte *k* is symbol *k* + 3, so ``cw[279:24]`` is the
data. The specification, section Code, defines the code.


Quadrant ports
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mclk``
     - in
     - 1
     -
     - Functional clock, 909 ps
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 10 ns, asynchronous to ``mclk``
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 clocks every register from ``scan_clk``, 0 from ``mclk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset, active low, synchronized inside (section Reset)
   * - ``host_cmd_valid``
     - in
     - 8
     - ``mclk``
     - A command is offered
   * - ``host_cmd_ready``
     - out
     - 8
     - ``mclk``
     - The tile takes the command offered
   * - ``host_cmd``
     - in
     - 320
     - ``mclk``
     - Command, 40 bits a tile (section Commands)
   * - ``host_wr_valid``
     - in
     - 8
     - ``mclk``
     - A write beat is offered
   * - ``host_wr_ready``
     - out
     - 8
     - ``mclk``
     - The tile takes the write beat offered
   * - ``host_wr_data``
     - in
     - 2048
     - ``mclk``
     - Write data, 256 bits a tile
   * - ``host_wr_mask``
     - in
     - 256
     - ``mclk``
     - Byte mask, 32 bits a tile. Bit *k* set writes byte *k*
   * - ``host_rd_valid``
     - out
     - 8
     - ``mclk``
     - A read beat is offered
   * - ``host_rd_ready``
     - in
     - 8
     - ``mclk``
     - The host takes the read beat offered
   * - ``host_rd_data``
     - out
     - 2048
     - ``mclk``
     - Read data, 256 bits a tile
   * - ``host_rd_status``
     - out
     - 16
     - ``mclk``
     - Two bits a tile: [0] corrected, [1] uncorrectable
   * - ``phy_cmd_valid``
     - out
     - 8
     - ``mclk``
     - A PHY command is issued in this cycle
   * - ``phy_cmd``
     - out
     - 320
     - ``mclk``
     - PHY command, 40 bits a tile (section PHY commands)
   * - ``phy_wr_cw``
     - out
     - 2240
     - ``mclk``
     - Codeword of a PHY write, 280 bits a tile
   * - ``phy_rd_valid``
     - in
     - 8
     - ``mclk``
     - A read codeword returns in this cycle
   * - ``phy_rd_cw``
     - in
     - 2240
     - ``mclk``
     - Returned codeword, 280 bits a tile
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Input of chain *k*
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Output of chain *k*

The controller's side of every ``host_*`` port is budgeted 410 ps of input and
output delay, and the PHY's side of every ``phy_*`` port 360 ps. Only
``phy_*`` ports are registered in the quadrant. The ``host_*`` ports reach
the tiles through buffers. ``host_rd_data`` and ``host_rd_status`` have no
meaning while ``host_rd_valid`` is low. They are not reset, so they are
unknown after power-up and may hold an earlier beat. The scan chains are
inserted by the flow, so in the RTL ``scan_out`` is zero and ``scan_en`` and
``scan_in`` have no effect.


Tile ports
----------

The tile has the host and PHY signals of one pseudo-channel at the widths
below, and the ``csr_*`` ports that connect it to the configuration and
status logic of the top. Every tile port is synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``mclk`` in functional mode, ``scan_clk`` in shift mode
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a register in the top
   * - ``host_cmd_valid``, ``host_cmd_ready``, ``host_cmd``
     - in, out, in
     - 1, 1, 40
     - Command channel
   * - ``host_wr_valid``, ``host_wr_ready``, ``host_wr_data``, ``host_wr_mask``
     - in, out, in, in
     - 1, 1, 256, 32
     - Write-data channel
   * - ``host_rd_valid``, ``host_rd_ready``, ``host_rd_data``, ``host_rd_status``
     - out, in, out, out
     - 1, 1, 256, 2
     - Read-data channel
   * - ``phy_cmd_valid``, ``phy_cmd``, ``phy_wr_cw``
     - out
     - 1, 40, 280
     - PHY command, from the tile's issue register to the top's PHY output
       register
   * - ``phy_rd_valid``, ``phy_rd_cw``
     - in
     - 1, 280
     - Returned codeword from the top's PHY input register (R0)
   * - ``csr_req_valid``
     - out
     - 1
     - One-cycle pulse, a configuration packet is handed to the top
   * - ``csr_req_write``
     - out
     - 1
     - 1 for ``CFG_WRITE``, 0 for ``CFG_READ``
   * - ``csr_req_register``
     - out
     - 8
     - Register index
   * - ``csr_req_data``
     - out
     - 16
     - Write value
   * - ``csr_rsp_valid``
     - in
     - 1
     - The top's answer, two cycles after ``csr_req_valid``
   * - ``csr_rsp_data``
     - in
     - 32
     - Register value for a read, zero for a write
   * - ``csr_err_valid``
     - out
     - 1
     - One-cycle pulse for each decoded codeword with a nonzero syndrome
   * - ``csr_err_uncorrectable``
     - out
     - 1
     - 1 when that codeword was reported uncorrectable, 0 when corrected
   * - ``csr_err_address``
     - out
     - 32
     - Burst address of that codeword
   * - ``csr_correct_en``
     - in
     - 1
     - Correction enable, from the top's ``CONTROL`` register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - Scan, as at the quadrant

``csr_req_write``, ``csr_req_register`` and ``csr_req_data`` are loaded with
each request and hold their values until the next one, and
``csr_err_uncorrectable`` and ``csr_err_address`` do the same with each
report. These fields have no reset and are read only while their valid is
high. ``host_cmd_ready``, ``host_wr_ready`` and ``host_rd_valid`` are the
outputs of registers ANDed with ``rst_n``, so all three are low in every
cycle in which ``rst_n`` is low.


Commands
--------

A command is 40 bits. The host offers write data on its own channel. The
tile joins each ``WRITE`` with the next write beat in order, and the beat may
be transferred before, with or after its command. Outside reset, the drain and
a packet's window, ``host_cmd_ready`` is high in every cycle in which fewer
than two commands are in the front end (its head included), and
``host_wr_ready`` in every cycle in which fewer than two write beats wait
there.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [39:36]
     - Opcode
   * - [35:4]
     - Burst address of a ``READ`` or ``WRITE``. In a configuration packet,
       bits [35:28] are the register index, bits [19:4] the write value, and
       bits [27:20] are ignored.
   * - [3:0]
     - Reserved, ignored

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 36 26

   * - Code
     - Name
     - Write beat
     - PHY commands
     - Read beat
   * - 4'h1
     - ``READ``
     - none
     - one read
     - data and status
   * - 4'h2
     - ``WRITE``
     - one
     - a full write issues one write. A masked write issues one read and,
       when it returns, one write (the write-back)
     - none
   * - 4'h4
     - ``CFG_WRITE``
     - none
     - none
     - none
   * - 4'h5
     - ``CFG_READ``
     - none
     - none
     - register value in ``host_rd_data[31:0]``, the other bits and the
       status zero
   * - others
     - reserved
     - none
     - none
     - none. The command is taken and dropped.

A ``WRITE`` whose mask is all ones is a full write. It is encoded and written.
Any other ``WRITE`` is a masked write, including one whose mask is all zeros.
The tile reads the burst, corrects it, replaces the bytes whose mask bits are
set, encodes the result and writes it back. A masked write with an all-zero
mask therefore writes back the corrected old data.

If the old data of a masked write is uncorrectable, the merge uses the old
bytes as read and the write-back carries the poison pattern: the encoded
codeword with check symbols 0 and 1 each inverted (XOR 8'hFF). Every later
read of that burst reports it uncorrectable and returns the merged data,
until a full write rewrites it. The read of a masked write is always
corrected, whatever the correction enable.


Read results
------------

Each ``READ`` returns one beat in command order. Its status depends on the
codeword and on the correction enable that was in effect when the ``READ``
was issued, which the packet order fixes (section Configuration packets).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Codeword
     - Correction enabled
     - Correction disabled
   * - Clean (all syndromes zero)
     - 2'b00, data as read
     - 2'b00, data as read
   * - One symbol in error
     - 2'b01, data corrected
     - 2'b10, data as read
   * - Two symbols in error, or a poisoned burst
     - 2'b10, data as read
     - 2'b10, data as read

An error in a check symbol gives status 2'b01 with correction enabled and
leaves the data bits as read, which are then right. With correction enabled,
three or more symbols in error are beyond the code and can be reported as any
of the three results. A poisoned burst with one more symbol in error is such a
case. With correction disabled every nonzero syndrome gives 2'b10 and the data
as read.

Each codeword with a nonzero syndrome, from a host read or from the read of a
masked write, is reported to the top once (``csr_err_*``) with the result
returned above. A masked write's read is reported as decoded with correction.


PHY commands
------------

The tile issues at most one PHY command a cycle. The top registers it once,
so a command in the tile's issue register in cycle *n* is on the quadrant's
``phy_cmd`` port in cycle *n* + 1.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [39:36]
     - Opcode: 4'h1 read, 4'h2 write
   * - [35:4]
     - Burst address
   * - [3:0]
     - Zero

``phy_wr_cw`` carries the codeword with a write. Once the quadrant has been
reset, ``phy_cmd`` and ``phy_wr_cw`` are zero in every cycle without a
command, and ``phy_wr_cw`` is zero with a read.

The stack executes commands in the order of the quadrant's ``phy_cmd`` port.
A read that is on the port in cycle *n* returns its codeword on
``phy_rd_cw`` with ``phy_rd_valid`` high in cycle *n* + 32, and it sees every
write that was on the port before it. Returns are never stalled. The quadrant
registers them once (R0) and the tile decodes them in three more stages, so
with the host ready and the return buffer empty the beat is on ``host_rd_*``
in cycle *n* + 36.


Configuration packets
---------------------

Configuration packets are commands with opcode ``CFG_WRITE`` or ``CFG_READ``.
They go to the registers of the tile that takes them. A packet takes effect,
and is answered, between the commands before it and those after it:

* Every read issued before the packet, including the read of a masked write,
  has been decoded and reported to the top before the packet is applied.
* After taking a packet, the tile takes no further command until the top has
  answered it. ``host_cmd_ready`` is low from the cycle after the packet's
  transfer through the cycle in which ``csr_rsp_valid`` is high, and can be
  high in the next cycle. How long that is depends on the reads in flight,
  and the testbench must not depend on it.
* A ``CFG_READ`` answer joins the read-data channel after the beats of every
  earlier ``READ``.
* Write-backs of masked writes taken before the packet continue while the
  channel is closed. Write beats can still be transferred.

A read taken after a ``CFG_WRITE`` to ``CONTROL`` therefore uses the new
correction enable, and a ``CFG_READ`` of a count includes every codeword
decoded for commands taken before it.


Registers
---------

Each tile has its own registers in the top. Writes to a count or to the
first-fail record clear it, whatever the value written.

.. list-table::
   :header-rows: 1
   :widths: 8 24 28 10 30

   * - Index
     - Name
     - Read value
     - Reset
     - Write
   * - 8'h00
     - ``CONTROL``
     - [0] ``correct_en``, other bits zero
     - 32'h1
     - Value bit 0 sets ``correct_en``, other bits are ignored
   * - 8'h01
     - ``CORRECTED_COUNT``
     - [15:0] codewords reported corrected, saturating at 16'hFFFF
     - 0
     - Clears the count
   * - 8'h02
     - ``UNCORRECTABLE_COUNT``
     - [15:0] codewords reported uncorrectable, saturating at 16'hFFFF
     - 0
     - Clears the count
   * - 8'h03
     - ``FIRST_FAIL_ADDRESS``
     - [31:0] burst address of the first codeword reported since reset or
       clear
     - 0
     - Clears address and status
   * - 8'h04
     - ``FIRST_FAIL_STATUS``
     - [0] valid, [1] kind (1 uncorrectable, 0 corrected), [2] overflow
       (release 1.3 on; zero in releases 1.0 to 1.2)
     - 0
     - Clears address and status
   * - others
     -
     - zero
     -
     - Ignored

Each report increments the count of its kind and, when ``FIRST_FAIL_STATUS``
is not valid, loads the address and kind and sets valid. From release 1.3, a
report that arrives while valid is already set sets overflow, whether or not
the counts are saturated, and leaves the address and kind of the first report.
A report in the cycle after the first capture is such a report. A write to
``FIRST_FAIL_ADDRESS`` or ``FIRST_FAIL_STATUS`` clears overflow with the rest
of the record, and reset clears it. A read of ``FIRST_FAIL_STATUS`` returns
``{29'h0, overflow, kind, valid}``. A clear and a report in the same cycle
leave the register cleared and drop the report. The packet
order above keeps a report and a clear of one tile from meeting, because no
read can be in flight behind a packet.


Top's answer
------------

At the tile's ports a packet is handed over and answered with fixed timing.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - *q*
     - ``csr_req_valid`` high with ``csr_req_write``, ``csr_req_register`` and
       ``csr_req_data``. This is at least two cycles after the cycle in
       which the last read issued before the packet is in R2, so the report
       of that read, if any, was on ``csr_err_*`` in an earlier cycle.
   * - *q* + 1
     - The top holds the request in a register and reads the register value,
       or applies the write at the end of the cycle.
   * - *q* + 2
     - ``csr_rsp_valid`` high with ``csr_rsp_data``. A write to ``CONTROL``
       reaches ``csr_correct_en`` in this cycle.
   * - *q* + 4
     - The earliest cycle in which the answer of a ``CFG_READ`` is on
       ``host_rd_*``. It comes later only while earlier beats are still
       waiting for the host.

A report on ``csr_err_*`` in cycle *e* is counted at the end of cycle *e*, so
a read request in cycle *q* ≥ *e* sees it.


Requests that meet
------------------

Commands of one tile are taken in order and their effects on the stack are
in that order, with one exception: a masked write's write-back is issued
later than its read and can follow commands to other bursts. Every command
to a burst with a masked write still pending (its write-back not yet issued)
is held, and the command channel stalls behind it, until that write-back is
issued. The table gives the outcome for two commands to one burst
X, taken in the order shown, with any commands between them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - First
     - Then
     - Outcome
   * - full write X
     - ``READ`` X
     - The read returns the full write's data
   * - full write X
     - masked write X
     - The merge starts from the full write's data
   * - masked write X
     - ``READ`` X
     - The read waits for the write-back and returns the merged data (status
       2'b10 if the write-back was poisoned)
   * - masked write X
     - full write X
     - The full write waits for the write-back. The burst ends with the full
       write's data.
   * - masked write X
     - masked write X
     - The second waits for the first write-back and merges on top of it
   * - ``READ`` X
     - any ``WRITE`` X
     - The read returns the old data
   * - ``READ`` X
     - ``READ`` X
     - Both return the same data, in order
   * - masked write X
     - packet whose bits [35:4] equal X
     - The packet waits for the write-back, with no other effect
   * - masked write X
     - ``CFG_WRITE`` of ``CONTROL``
     - The masked write's read is corrected whatever the enable, and its
       report is counted before the packet is applied

**Write-back against a host command.** Both need the tile's single PHY
command slot. The write-back takes it, and the host command waits a cycle.
Write-backs come at most one a cycle, one for each earlier masked write, so a
host command waits only while write-backs are due, and its order against
other host commands does not change.

**Configuration packets against reads in flight.** A packet is applied after
the report of every read issued before it, and before any command after it is
taken. Reads issued before it use the old correction enable, reads after it
the new one.

**Host read stalls.** Each ``READ`` and ``CFG_READ`` takes one of the
tile's 39 return credits when it is issued and gives it back when its beat
is transferred on ``host_rd_*``. While ``host_rd_ready`` is low, returning
beats fill the return buffer, and a ``READ`` or ``CFG_READ`` without a credit
waits, stalling the command channel behind it. No beat is lost or reordered.
Full writes and masked writes need no credit but still wait behind a
``READ`` in order. With the host ready the credits never run out, so reads
can be issued one a cycle.

**Merge entries.** A masked write holds one of the tile's 6 merge entries
(``MERGE_DEPTH``) from its issue until its write-back is issued. A masked
write without a free entry waits, stalling the channel behind it.

The host must offer the write beat of every ``WRITE`` it has transferred,
and take every read beat, without waiting for a later command to be taken or
answered (its read beat, or ``host_cmd_ready`` rising after a packet). The
tile then never deadlocks.


Reset
-----

The quadrant has one functional clock domain and one reset. ``rst_n`` is
asynchronous and active low, and ``mclk`` must run while it is low. Inside,
two synchronizer flip-flops and two registers for each tile (one for the
tile, one for the top's registers of that tile) put every tile and the top into and out of reset in the same cycle. If edge
*k* is the first to sample ``rst_n`` low, the tiles are in reset from cycle
*k* + 2. If edge *m* is the first to sample it high again, the tiles leave
reset in cycle *m* + 2. Keep ``rst_n`` low for at least four cycles, and
change it away from the rising edge of ``mclk`` in simulation so that these
counts hold.

A reset clears every tile and the top. It cancels every command, write beat
and read that the tile had taken and not finished, including masked writes
in the merge buffer, reads in flight, beats in the return buffer and a
packet waiting for its answer. No beat is returned for them. The registers
return to their reset values.

A PHY command that is on the quadrant's ``phy_cmd`` port no later than cycle
*k* + 2, the first cycle of reset, executes in the stack. From cycle *k* + 3
each tile's bits of ``phy_cmd_valid``, ``phy_cmd`` and ``phy_wr_cw`` are zero
until that tile issues again. A write that reached the port has taken effect
and one that did not is lost. A masked write is either written back in full
or not at all. The burst written by a cancelled command therefore holds
either its old or its new contents, and you tell which from the commands
that left the port.

``host_cmd_ready`` and ``host_wr_ready`` are low in every cycle of reset and
in the 48 cycles after the tile leaves it (``DRAIN_CYCLES``). Nothing is
issued in those cycles, and every codeword that returns is discarded. With
the edges above, a command offered from cycle *m* + 50 on is taken in cycle
*m* + 50, and it behaves as the first command after power-up.
``host_rd_valid`` is low from the first cycle of reset until the beat of the
first read taken after it.

The host must treat every transfer that had not completed before the reset
as withdrawn. Commands and beats can still be taken in cycles *k* and *k* + 1,
and the reset cancels them. From cycle *k* + 2 no transfer can take place, so
the host may keep its valids high from then on. It restarts both channels
together: the first write beat transferred after a reset belongs to the first
``WRITE`` taken after it. A write beat for a command taken before the reset is
not sent again. A reset between a ``WRITE`` and its beat therefore cancels the
``WRITE``, and the next ``WRITE`` is joined with its own beat.


Testbench figures
-----------------

The testbench prints each figure as a line ``FIGURE name value`` for the
worst tile. The workload run prints all three. Each figure is measured in a
window of that run in which the host offers the stated traffic to every tile.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Definition
     - Limit
   * - ``throughput_gbps``
     - 256 times the number of beats of the ``READ``\ s and full writes taken
       in the window, divided by the window's length in cycles
       times the clock period (0.909 ns), in Gb/s. The window has an even
       length of at least 2,000 cycles, within a stretch in which the host
       offers one ``READ`` or full write every cycle, with its write beat in
       the same cycle and ``host_rd_ready`` high. It starts at least 64 cycles
       after the stretch starts and ends with its last command. The worst
       tile is the one with the lowest figure. The testbench counts the
       beats transferred on ``host_wr_*`` and ``host_rd_*`` in the window;
       its stretch alternates full writes and ``READ``\ s, so the two counts
       are equal there (one beat a cycle on every tile in the workload run).
     - at least 281.6
   * - ``read_latency_cycles``
     - For each ``READ`` whose data finds the return buffer empty and the
       host output register free or being emptied, the number of cycles from
       ``phy_rd_valid`` high at the quadrant port to ``host_rd_valid`` high
       at the quadrant port, minus one. This is the count of edges from the
       one that loads R0 to the one that loads the host output register. The
       figure is the largest over the run and the tiles.
     - at most 6
   * - ``masked_write_interval_cycles``
     - Cycles per masked write, sustained. In a stretch in which the host
       offers only masked writes, each to a burst different from the 16
       before it, with beats ready and ``host_rd_ready`` high, take the
       cycles *c*\ :sub:`i` of the command transfers of masked writes 17 to
       *N* of the stretch (*N* at least 417). The figure is
       (*c*\ :sub:`N` − *c*\ :sub:`17`)/(*N* − 17). The worst tile is the
       one with the highest figure.
     - at most 8
