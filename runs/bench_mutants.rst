Testbench, coverage and mutants
===============================

This record covers the sign-off command's function checks on the RTL of both levels, with the
eleven runs of ``tb/runs.txt``. Both configurations run the same quadrant testbench, and the tile's
checks take ``tile[0]`` of it as the design. The figures come from ``signoff run
signoff/ecc_tile.toml --only design,bench,coverage,mutants -j 4`` and the same for
``signoff/ecc_quadrant.toml``, on the working tree based on commit 0f17472 with the return buffer's
count taken off the ready path and the locator's unused ``uncorrectable`` output removed (record
Return buffer count off the ready path).

======================================== ===================== =====================
Item                                     Tile draw             Quadrant draw
======================================== ===================== =====================
Design description                       14 of 14 items pass   14 of 14 items pass
Bench runs                               11 of 11 pass         11 of 11 pass
Simulation, all runs                     2.2 s                 1.8 s
Throughput, at least 281.6 Gb/s          281.63                281.63
Read latency, at most 6 cycles           3                     3
Masked-write interval, at most 8 cycles  6.49                  6.49
Line coverage                            233 of 233 (100%)     323 of 323 (100%)
Branch coverage                          113 of 113 (100%)     157 of 157 (100%)
Mutants, all modules                     30 of 30 caught       30 of 30 caught
Mutants, control logic                   18 of 20 caught       18 of 20 caught
======================================== ===================== =====================

The same checks on an export of 0f17472 gave the same bench figures and mutant counts, with 230
lines and 105 branches at the tile and 320 lines and 149 branches at the quadrant, all covered. The
draws changed only where the return buffer's lines changed, and every new mutant there was caught.

Answered survivors
------------------

The first mutant run on the quadrant, with ten bench runs, left four survivors. Two got better
tests:

* The clock mux stuck on ``mclk`` survived because every run held ``scan_mode`` low. The run
  ``+test=scan_clock`` now clocks the whole quadrant from ``scan_clk`` with ``mclk`` still
  running, and fails on it.
* A return-buffer slot written while the buffer is full survived because the buffer had only been
  filled with its head in slot 0 and one other slot. The ``+test=stalls`` run now moves the head
  through all 38 slots of a full buffer, one read at a time, and fails on it.

An earlier tile draw, in the tile's full sign-off run, left two more that got better tests. The
bench now fails when a figure misses its target (throughput at least 281.6 Gb/s, read latency at
most 6 and exactly 3 where measured, masked-write interval at most 8 and within 0.2 cycles of
39/``MERGE_DEPTH``), and the ``+test=hazards`` run checks that reads to other bursts reach the PHY
port four cycles after transfer while masked writes are pending. These catch a merge-entry address
compare stuck at hit and hit bits that never load.

Remaining survivors
-------------------

Each draw leaves two survivors in control logic, and no port can show any of them.

The quadrant's draw:

* ``ecc_csr``: the request register loads in every cycle instead of only with ``csr_req_valid``.
  Its fields are read only while the registered valid bit is set, which is ``csr_req_valid`` one
  edge later, so both versions have loaded the same request whenever a field is read.
* ``ecc_merge_buffer``: the write-back poison flag loads in every cycle instead of only with
  ``merge_valid``. The write-back codeword is used only while ``writeback_valid`` is set, which is
  ``merge_valid`` one edge later, and a write-back always issues in that cycle, so the flag is the
  same whenever it is used.

The sign-off command's own proof did not finish on the full quadrant, so these stay survivors.
Both were also checked with a one-step induction proof of the mutated module against the original
in a scratch build, which passed, and which failed on a deliberately broken copy. That scratch
proof is not part of the project.

The tile's draw:

* ``head_merge`` taking a write packet's variant (``~head_packet`` stuck at 1) matters only when a
  packet is at the tracker head while a codeword is in R1. A packet reaches the head only after
  every earlier read has returned, and nothing enters the tracker behind it until it is answered,
  so only a codeword that no read asked for could be there, which the stack's fixed return
  excludes.
* The tracker-full hold never acts (``r1_valid`` stuck at 1 in ``tracker_full & ~r1_valid``),
  because in the cycle the 36-entry tracker fills, the oldest read's codeword is in R1 and frees
  its entry. Section Read pipeline of the specification derives this from the fixed return
  latency.

Neither can be reached without a PHY that breaks the interface, so neither got a test.

Not reached by any run: the 16-bit counts at saturation (65,535 reports in one tile would take a
run of about 66,000 cycles) and the tracker-full hold. Neither is an arm that line or branch
coverage counts.
