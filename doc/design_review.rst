Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Every finding below was fixed in the plan, or has its reason for no
change, and names the test or run that shows the fix. Rows 1 to 8 come from
the review of the plan, rows 9 to 11 from a second review of the plan that
worked further cases through it, row 12 from the cycle-by-cycle count of the merge loop in the
specification, row 13 from the quadrant's first sign-off run, and row 14 from
the quadrant's shift-mode hold misses. Rows 15 and 16 come from the review of
the plan's change at RTL freeze (the designed clock trunk and the 52% outline),
rows 17 to 23 from a review of the trunk's proposal by one reviewer who was
given only the requirements, the specification's clock section and the
proposal. Rows 24 to 28 come from the review of the plan's change for
release 1.1 (hold margin and hold cells at the top), and rows 29 to 37 from a
review of that release's proposed change to the specification's Clocking
section, by one reviewer given only the requirements, that section and the
proposal. Row 35 was found in the trial runs of that release.

The eleven testbench runs pass on the RTL, and so do the self-tests of the
reference models (``model/ecc_code.py``, ``model/ecc_stream.py``) and the
Murphi models (``make model``). Both levels have been routed and signed off
in full once (the run records in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A merge entry is held about 39 cycles. Four entries give one masked
       write per 9.75 cycles against one per 8, and a depth chosen by size
       alone could fall to 2 entries and one per 19.5.
     - Serious
     - The hold is counted cycle by cycle (39 cycles). ``MERGE_DEPTH`` is 6,
       chosen by the first synthesis as the depth nearer the planned size,
       with margin on the rate. Added read-path stages stay off the merge
       loop where they can.
     - ``+test=masked`` and ``+test=workload``
       (``masked_write_interval_cycles`` 6.49 against at most 8)
   * - 2
     - One cycle of ``host_rd_ready`` low dropped a returning read, and every
       later beat was paired with the wrong read, since beats carry no tag.
     - Serious
     - Return buffer behind the host output register, with a return credit
       taken at issue. 39 credits cover the 39-cycle credit loop, and the
       tile's planned size includes the buffer.
     - ``+test=stalls`` (39 credits used with ``host_rd_ready`` low, every
       beat checked in order), ``+test=workload`` (``throughput_gbps``
       281.63)
   * - 3
     - In the first cycle of reset the registered ready outputs were still
       high, so a command and a write beat were taken and then lost.
     - Serious
     - The tile ANDs ``host_cmd_ready``, ``host_wr_ready`` and
       ``host_rd_valid`` with its ``rst_n`` input, which comes from a register
       in the top.
     - ``+test=reset`` (valids offered in every cycle of reset, and an access
       in the first cycle that ready is high again)
   * - 4
     - The outline was sized from the synthesized area. The scan swap and the
       clock tree and repair growth (8 to 24%) would place the tile at 56 to
       71% of the free core, against 52%.
     - Serious
     - The core is sized from the predicted placed area, and the floorplan
       script measures the placed figure.
     - The tile's trial placement run (46.6% before the clock tree, floorplan
       check passed), and 49.4% routed in the tile's second pass.
   * - 5
     - On a clean codeword all 35 positions matched, so every clean read
       would count as corrected. Two equal errors give S0 = 0 with S1
       nonzero, which a rule of "S0 nonzero and no match" misses.
     - Minor
     - Each match needs S0 nonzero, and uncorrectable is any nonzero syndrome
       with no match.
     - Self-test of the code model, ``+test=code`` (clean codewords, two
       equal errors)
   * - 6
     - Packets took effect about 35 cycles ahead of earlier reads, so an
       enable change reached reads issued before it and a count read missed
       an earlier corrected read. A masked write decoded with correction off
       would re-encode a bad symbol as good.
     - Minor
     - Packets travel through the read tracker and are applied and answered
       between the reads before and after them. Masked writes always read
       with correction.
     - ``+test=config`` (enable toggled between reads of a burst with one bad
       symbol, a count read right after a corrected read, a masked write with
       correction off)
   * - 7
     - The IR budget gave the tile 0.7%, where its own grid drops about 0.2%,
       and the quadrant 1.8%, where the keep-outs remove bumps in every
       tile's span.
     - Minor
     - Tile 0.5% and quadrant 2.0% of the 2.5% left at the workload's power,
       which is 3% at 1.2 times. Each bump is fed as points across its pad.
     - Sign-off IR at both levels (tile 0.38% and 0.37% in its second pass;
       the quadrant in its first pass)
   * - 8
     - The test, clock and reset ports were listed per tile. The plan's
       utilization and sign-off's divide by different areas. The top was
       sized without its port buffers. A held host output could block a
       merge.
     - Minor
     - Ports made quadrant-wide, both utilization figures named, the top
       sized at about 18,000 placed cells, and the merge data given a
       register of its own.
     - The floorplan check's pin-order test and both utilization figures in
       the tile's trial placement run, ``+test=masked``, and the quadrant's
       first pass (46,739 placed cells with its port buffers and about 19,000
       hold cells).
   * - 9
     - With correction off, a ``READ`` A, a packet enabling correction and a
       ``READ`` B of a burst with one bad symbol were sent back to back. B
       sampled the enable when issued (cycle 2), but the packet was applied
       only after A was decoded (about cycle 37), so B and every read in the
       next 35 cycles returned uncorrected data.
     - Serious
     - After a packet the tile takes no further command until the top has
       answered it and the new control bits have reached the tile. Merge
       write-backs continue.
     - ``+test=config`` with that sequence, ``+test=counterexamples``, the
       pipeline model
   * - 10
     - A reset fell between a ``WRITE`` (W1) and its beat (D1). After the
       reset D1 was joined with the next command W2, and every later write
       was one beat out of step.
     - Serious
     - Reset cancels every command, write beat and read the tile holds. The
       host withdraws both valids during reset and restarts both channels
       together.
     - ``+test=reset`` (reset between a command and its beat),
       ``+test=counterexamples``, the message model
   * - 11
     - With correction disabled, a single-symbol error was reported as
       corrected while the data was left wrong.
     - Serious
     - With correction disabled any nonzero syndrome returns uncorrectable
       set and corrected clear, and the counts and first failing address
       record it as uncorrectable.
     - Self-test of the stream model, ``+test=code`` and ``+test=config``
   * - 12
     - Masked writes issued back to back return their write-backs in
       consecutive cycles, which take the PHY slot while the freed entries
       wait. A round then lasts 39 + ``MERGE_DEPTH`` − 1 cycles, so 5
       entries give one masked write per 8.6 cycles.
     - Serious
     - A masked write is never issued in the cycle right after another, so
       each write-back has a free slot beside it and 5 entries give one per
       7.8 cycles. No throughput is lost, because each masked write needs two
       slots.
     - ``+test=masked`` and ``+test=workload`` (figure as in row 1, and no
       masked-write reads on the PHY port in consecutive cycles)
   * - 13
     - The plan ran each chain through the top's segment ahead of tile 0
       and put the lock-up latches in at layout. The layout then drove every
       tile's ``scan_in`` pins from the top's flip-flops and the new latches,
       where the RTL drives them from ``scan_in`` and the tile before, so the
       equivalence checks found 128 tile inputs that differ from the RTL.
     - Minor
     - The lock-up latches are in the RTL (``ecc_lockup``, one after each
       tile on each chain), and the top's segment follows tile 7, between
       the last latch and ``scan_out``. Every tile input is then driven as in
       the RTL.
     - Sign-off ``equiv`` and ``rtl`` on the quadrant, and the scan shift
       simulation through every chain
   * - 14
     - Synthesis maps the clock select to OA222 with a redundant consensus
       term (``mclk`` or ``scan_clk``), so each clock reaches the cell on
       two pins. Timing takes the early arc through one pin and the late arc
       through the other, so every path from a port to a register of that
       clock loses the difference from its hold: 55 against 91 ps at FF in
       ``shift`` mode, and 24 against 32 ps in ``func`` mode (run 12).
     - Minor
     - The floorplan rebuilds the mux as OA22 on its two select terms
       (``flow/ecc_quadrant/clock_mux.tcl``), so each clock enters it once.
       The consensus term is redundant, so the function is unchanged, and
       the RTL is not touched.
     - Sign-off ``slack`` in both modes at every corner, and ``equiv`` and
       ``rtl`` on the quadrant
   * - 15
     - A balanced trunk does not fix the flat setup miss on
       ``host_rd_ready``. With the registers balanced at latency L, slack is
       472 - 0.05 L - D ps, where D (data and setup) is about 448 ps, so the
       path passes only below L of about 480 ps. Balancing also takes away the
       tiles' 34 ps lag, which helped setup from the top's PHY input registers
       into the tiles and hold from the tiles into the PHY write registers.
     - Serious
     - The return buffer's next count is chosen between values formed ahead
       of ``host_rd_ready``, which drives only the final select. The port
       budgets count from the top's own registers in the quadrant's timing
       and in flat timing alike (specification, Clocking).
     - Flat timing by path class on run 15 rebuilt and run 16 (record of the
       trunk), and the bench, coverage, mutants and the tile's equivalence after
       the RTL change (record of the RTL change, tile run 16)
   * - 16
     - The tile's die goal of 19,550 um2 is 9 um2 above the outline for 52%
       at the cell area of RTL freeze, so exactly 52% leaves no room for any
       growth of the placed cells.
     - Minor
     - The routed tile is held to 51% to 53% of the core less the keep-out,
       about 200 um2 of growth inside the goal. The goal stays.
     - ``flow/check_plan.py`` on the routed tile (52.5% in tile run 16) in
       ``make signoff``, and its case at 50.6% that fails in ``make check-plan``
   * - 17
     - A delay added on a tile's clock stub to set the offset between the
       tiles and the top moves every tile port register away from the mean
       that the port budgets count from, which the tile's budgets do not
       allow.
     - Serious
     - No stub delay. The tile's ``clk`` pin hangs straight on its tap, and
       the top's registers are delayed instead, by buffers at the head of
       each bank's tree, until their mean meets the tiles' registers.
     - Clock report of quadrant run 16 at SS and FF (balance line), and
       sign-off ``slack`` on run 16
   * - 18
     - One balance at one corner cannot hold 10 ps at both SS and FF if the
       top's delay and the tile's own tree scale differently (the tile's tree
       goes from about 225 to 135 ps).
     - Serious
     - The bank delay is built of the same low-threshold buffers as the
       tile's own tree, and the balance is measured at both corners after
       routing.
     - Clock report of quadrant run 16 at SS and FF (tiles 15.6 ps after the
       top at SS, 9.1 ps at FF), and flat hold at FF and SS on run 16
   * - 19
     - The proposal's setup figure for ``host_rd_ready`` left out the 34 ps
       that the late tiles gave that path.
     - Serious
     - The RTL change of row 15 takes the adder chain off the path. Flat
       timing is the judge.
     - Flat timing on the host inputs at SS and FF, runs t4 to t7 and 16
   * - 20
     - Sinks assigned by position could be left with no tap, and registers
       on different taps share only the root.
     - Serious
     - Every position maps to a tap (each tile's span with half a channel on
       either side, the ends included), and the script stops if the mux's net
       keeps any sink. Paths between taps share the trunk up to their common
       node, as they shared the tree builder's tree before.
     - The trunk script's counts and its check in every layout run (run 16:
       715 or 716 registers a bank), and sign-off ``slack`` on run 16
   * - 21
     - The way from each tap to the south strip was not designed.
     - Minor
     - It is left to the tree builder below each bank root. The lock-up
       latches, which sit in the channels, were found 155 ps short at SS on
       the banks' delayed clock, and got roots of their own in the middle of
       their latches, fed from the tap.
     - Runs t3 and t4, clock report of run 16 (register spread), sign-off
       ``slack`` and ``electrical`` on run 16
   * - 22
     - A root at the middle of the row would stand 17 um off the centroid
       of the ``clk`` pins, which sit at 40% of each tile's width.
     - Minor
     - The root stands at the midpoint of the pins, as built.
     - Clock report: the tiles' ``clk`` pins 2.8 ps apart at the tree in run t1
       and 12.5 ps apart routed in run 16
   * - 23
     - The proposal's expected figures gave no common-path credit and no
       figure for hold cells.
     - Minor
     - The run record gives figures by path class, corner and mode, before
       and after.
     - Record of the trunk, runs 15 and 16
   * - 24
     - The hold cells were already freed for the repair after the tree, so
       that lever was counted twice. Only the repair after global routing,
       which applied the platform's bar again, could gain: its 5,714 buffers
       of release 1.0 were BUFx2 and BUFx4. The cells were also freed before
       a repair that fixed setup too.
     - Serious
     - The hold cells are freed at both repairs, each time around a repair
       that fixes hold alone (``flow/hold_repair.tcl``).
     - Run record of release 1.1: hold cells by stage, class and cell, and
       the cells that the setup and design repairs placed
   * - 25
     - A cap of 5,300 hold buffers and +5 ps of hold at FF could not both
       hold, and the worst flat class (PHY write registers to ``phy_wr_cw``)
       never crosses the tile boundary.
     - Serious
     - The cap is 8,000. The margin comes first. The PHY write outputs are
       repaired as sign-off times them.
     - Release run: hold at FF at the quadrant and in flat timing, both
       modes, and the hold-buffer count
   * - 26
     - Padding moved into the tile outgrows the 14 ps allowance at the
       tiles' ``clk`` pins.
     - Serious
     - No padding moves into the tile, which is unchanged, and both
       allowances stay.
     - Flat timing on the host and PHY inputs into the tiles, both modes, at
       FF (release run)
   * - 27
     - A lower tile insertion moves every bank's target, and the bank delay
       comes in 30 to 40 ps steps.
     - Serious
     - The tile's tree and the bank balance are not changed. Latency is not
       lowered in this release.
     - Flat setup at SS on host inputs, R0 to R1 and the PHY write paths
       (release run)
   * - 28
     - Shift-mode hold was repaired only after the tree.
     - Minor
     - Shift-mode hold is repaired after the tree and after global routing.
     - Sign-off ``slack`` in both modes at FF (release run)
   * - 29
     - The ``shift`` pass times the functional paths against the 10 ns
       ``scan_clk``, so the padding it places looks free, and nothing
       repaired or checked setup after it.
     - Serious
     - The functional pass comes first, with its setup in view, and aims
       3 ps higher after the tree. The ``shift`` pass sizes no cell down,
       mends only misses after global routing, and gets no allowance at the
       tiles. Run x4, which padded ``shift`` first, read setup -19.3 ps at
       global routing and -0.7 ps at sign-off.
     - Setup at SS after each pass in the release record, sign-off ``slack``
       and flat setup at SS on the host inputs (release run)
   * - 30
     - Every hold target was at FF. The 14 ps allowance at the tiles'
       ``clk`` pins was sized at FF and is 1.6 to 8 ps short at SS, where
       the tile's insertion is about 225 ps.
     - Serious
     - Sign-off's ``slack`` reads hold at SS in both modes, and flat timing
       reads it at SS in both modes with the tiles' own cells. Both keep
       more than 27 ps at SS, which covers the shortfall. The allowance and
       the FF targets stay as the plan gives them.
     - Sign-off hold at SS in both modes and flat hold at SS (release run)
   * - 31
     - The proposal moved the output hold reference from the mean to the
       early arrival without saying so, and did not say which arrival flat
       timing uses for each kind of delay.
     - Serious
     - The reference is still the register nearest the mean. The
       specification's Clocking section now gives the arrival that each kind
       of delay counts from, as sign-off's timer reads it: OpenROAD read
       ``phy_wr_cw`` at +46.2 ps on release 1.0's layout, counted from the
       early arrival without credit. No budget changes. Flat timing writes
       the same numbers for its corner.
     - ``phy_wr_cw`` and ``host_cmd`` read by sign-off and by flat timing
       (release run)
   * - 32
     - A numeric output delay is right for one corner, mode and stage only,
       and must not reach the hand-off constraints.
     - Serious
     - Each hold pass computes the number for its own mode from the tree of
       its stage, at FF, and prints it. The numbers live in the repair's
       session alone. At SS they read the outputs looser than sign-off, where
       the outputs keep more than 40 ps.
     - The repair logs of the release run, and sign-off hold at SS on the
       outputs
   * - 33
     - The margins were not stated, and release 1.0's 7.5 ps gap no longer
       applied once the host inputs were padded too.
     - Serious
     - The margins are stated in the quadrant's settings with the trial runs
       behind them. The gap was measured again: before routing the layout
       tool read hold from ``host_cmd`` into tile 6 18 ps better than
       sign-off, because it puts the tiles' ``clk`` pins too early.
     - Trial runs x3 to p2 and the release run (release record)
   * - 34
     - The 8,000 cap left little room once the outputs' 2,718 buffers were
       gone, and the power target rests on the same count.
     - Serious
     - Measured: 7,127 hold buffers with the PHY input registers at
       +11.7 ps. Power is read as in release 1.0, by sign-off at TT under
       the workload's activity. The margin would have won over the count,
       but the conflict that stopped it was with flat setup (row 35).
     - Hold-buffer count and sign-off ``power`` (release run)
   * - 35
     - (Found in the trial runs.) Bits 38 and 39 of each tile's ``host_cmd``
       meet hold at the quadrant and setup in flat timing in a window of a
       few picoseconds, because the tiles' views read their setup into
       ``front.closed`` about 50 ps better than flat timing.
     - Serious
     - The repairs guard setup into the tiles by 55 ps. The hold target of
       +5 ps at the quadrant stays open at +3.4 ps in ``func`` and +2.8 ps in
       ``shift`` mode: every trial that met it broke flat setup (rc3,
       m1, m2, p1, p2: -3.4 to -14.3 ps). A fix needs the tile's view to
       carry the derates of its inputs' paths, or a faster ``front.closed``
       path in the tile.
     - Sign-off ``slack`` and flat timing (release run), ``tb/pending``
   * - 36
     - The latency lever was counted at SS. 100 ps at SS is about 65 ps at
       FF, worth 3.3 ps of each PHY input's hold need.
     - Minor
     - Restated in the specification. The latency is not changed in this
       release.
     - Latency breakdown of release 1.0 and 1.1 (release record)
   * - 37
     - Fewer cells raise the threshold share.
     - Minor
     - The share is measured. The hold cells that the repairs placed are RVT
       but for one LVT buffer.
     - ``flow/report_cells.py`` on the routed quadrant (release run)

Review of the change for release 1.2 (timing views against flat timing)
-----------------------------------------------------------------------

The plan's review of release 1.2 gave rows 38 to 42. One reviewer, given only the requirements, the
specification's Clocking section and the proposed subsection Timing models of both levels, worked
cases through it by reading and small calculations, and gave rows 43 to 50.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - #
     - Finding and failing case
     - Severity
     - Resolution
     - Run that covers it
   * - 38
     - The timing-model writer was expected to set the session's derates aside, so that a derated
       session would write the same check arcs as a plain one.
     - Serious
     - Read from its output: the installed writer keeps derates and applies them to its delay arcs
       too. The check tables are measured in a derated session and written into the writer's plain
       view, whose delay arcs the parent derates once. The writer's derated tables agree with the
       measured ones within -5.6 to +1.8 ps.
     - ``make views-compare`` on release 1.1's layouts and on tile r3 and quadrant q2
   * - 39
     - Single-valued check arcs written at one transition fail when a layout delivers a faster
       edge.
     - Serious
     - The writer makes 8 by 8 tables, and every point is measured, so each arc holds every edge in
       its table. The comparison fails on an edge outside a table.
     - ``make views-compare-bad`` (a view whose arcs on one pin start at 40 ps)
   * - 40
     - Comparing each class's worst path lets a bad arc on another pin pass.
     - Serious
     - Every pin and edge is compared. The bad case takes the derate out of one hold arc on
       ``host_wr_data[100]``, which passes in the good comparison and is not its class's worst.
     - ``make views-compare-bad``
   * - 41
     - A view may read a pin 10 ps worse, which costs flat setup, and the integrator has no flat
       check.
     - Serious
     - Limits of 0.5 ps better, 3 ps worse on the tiles' host inputs and 10 ps worse elsewhere.
       The quadrant's hand-off views are compared at every port in the integrator's context. Both
       comparisons fail (row 50's cause), and the hand-off views' measured optimism, up to 1.4 ps,
       is stated in the integration notes, not carried as an allowance.
     - ``make views-compare``, ``make views-model-compare``
   * - 42
     - The writer may keep only the longest path of a delay arc, so hold from an output would be
       timed on it.
     - Minor
     - The writer keeps an early arc. Hold at every tile output reads within -1.0 to +1.0 ps of
       flat timing (q2).
     - ``make views-compare``
   * - 43
     - Only ``func`` mode is compared, while hold is signed off in both.
     - Serious
     - Both modes are compared and recorded; the views are the same in both, and ``shift`` read
       within 1.2 ps of ``func``. Each allowance takes the larger of the two.
     - ``make views-compare`` (shift rows)
   * - 44
     - 5% derates cannot explain 50.7 ps on bits 38 and 39, so another cause would remain.
     - Serious
     - On release 1.1's layouts those pins read setup 21.1 to 23.1 ps better, of which the derates
       were 23.9 to 24.7 ps. The 50.7 ps came from trial rc3, whose hold buffer fed the pins a slow
       edge. The guard is derived from the new layouts.
     - Comparison on release 1.1's layouts
   * - 45
     - The setup guard changes its definition and drops to 0 once the comparison passes, though the
       layout tool's estimate before routing differs from sign-off.
     - Serious
     - The guard is defined once: the views' setup optimism (0 ps), the 15 ps that flat setup must
       keep, and 11 ps by which flat setup came out under the guard after routing in q1. It stays.
     - Flat timing (q2 +29.9 ps; release run)
   * - 46
     - The hold allowance from FF alone under-covers SS, and outputs get none.
     - Serious
     - The views leave up to 7.2 ps out at SS against 6 ps of allowance; hold at SS into the tiles
       keeps more than 30 ps at sign-off and in flat timing. Outputs read no more than 1.0 ps better
       and are held to the comparison's limits.
     - Sign-off ``slack`` and flat timing at SS
   * - 47
     - The quadrant's hand-off views are never compared with anything, and their session's
       uncertainty is unstated.
     - Serious
     - They are measured with no uncertainty, the tiles as their views, and compared with flat
       timing at every port (``make views-model-compare``).
     - ``make views-model-compare``
   * - 48
     - The hold allowance of the repair after global routing does not follow from the comparison.
     - Serious
     - Agreed. It covers the layout tool's estimate of the trunk before routing, which is not fixed
       in this release, and it keeps release 1.0's figure. Listed as open.
     - None in this release
   * - 49
     - The hold check was worded as the period less the slack, and the measurement's spread
       against the writer is unexplained.
     - Minor
     - Worded as 0 less the hold slack. The spread (3,970 of 168,960 points over 0.5 ps) is listed
       as unexplained; the clock table points stay the writer's.
     - ``flow/view_checks.tcl`` without derates (run record)
   * - 50
     - Figures in the proposal could not be checked: the old 14 ps was extra or total, the -30 ps was
       not derived, and a tool's message was quoted.
     - Minor
     - The 14 ps was over the clock's 8 ps. The -30 ps is derived from the long branches' hold at
       FF (25 ps or more unpadded) and trial r1. The message stands only in ``tools/README.rst``.
     - Tile trials r1 to r3

Review of the change for release 1.3 (a functional ECO on the released quadrant)
--------------------------------------------------------------------------------

The plan's review of release 1.3 gave eight rows, numbered 21 to 28 there and 51 to 58 here. The
run that covers each is the ECO's part of release 1.3's ``make signoff`` (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - #
     - Finding and failing case
     - Severity
     - Resolution
     - Run that covers it
   * - 51
     - Nothing held the ECO's start to release 1.2. An edit to a frozen flow script would rebuild a
       different release 1.2, and the frozen check would compare the ECO only with that.
     - Serious
     - The RTL, constraints, the frozen design's sign-off configurations and design descriptions are
       locked. Before any edit, ``flow/check_start.py`` compares both levels' rebuilt routed DEFs, the
       tile's abstract and Liberty views, the quadrant's synthesized netlist and its chain table with
       ``eco/release_1_2.sha256`` and stops on any difference.
     - ``make eco-start-check``, and ``eco-start-check-bad`` failing on a changed DEF; ``signoff
       lock`` in CI
   * - 52
     - The plan put the documents' changes into the patch, which is never committed, so the
       committed register table would allow only 32'h1 where the patched RTL answers 32'h5.
     - Serious
     - The specification, interface document, integration notes and README are edited in place and
       say that bit 2 exists from release 1.3. Only RTL, reference model and testbench are patched.
     - Reading of the interface document's Registers section against ``+test=overflow``
   * - 53
     - The scan shift check took its chains from the table written at global placement, where a new
       flip-flop is on no chain; the new flip-flop is ungated and clocked early, so its hops may miss
       hold in shift mode.
     - Minor
     - The ECO writes its own chain table, and the scan shift simulation runs on the ECO's netlist
       and that table. The hops into and out of each new flip-flop are read in both modes at both
       corners with both clocks' latency (``make eco-timing``).
     - ``make eco-scan-shift``, ``make eco-timing``, sign-off ``slack`` in shift mode at FF
   * - 54
     - The frozen check cannot read the layout tool's own database.
     - Minor
     - The start is release 1.2's routed DEF.
     - The ECO's sign-off ``frozen`` check
   * - 55
     - New cells of no fence would be kept out of every fence and land away from their registers.
     - Minor
     - Each new cell joins its tile's configuration fence group before it is legalized, with every
       other cell locked.
     - Placement of the new cells in the ECO's record (``edit.tsv``)
   * - 56
     - Both modes hold ``scan_en`` constant, so no repair sees the slew of the scan-enable nets that
       the new flip-flops load.
     - Minor
     - A design repair with ``scan_en`` free runs on those nets alone, every other net and start cell
       held.
     - The ECO's sign-off ``electrical`` check
   * - 57
     - A resized start cell would be legalized to a new site and fail the frozen placement item.
     - Minor
     - Start cells are locked around legalization, and no repair round touches them; none was
       resized or moved.
     - The ECO's ``frozen`` figures (``cells_resized``, ``cells_moved``)
   * - 58
     - The quadrant's hand-off views miss release 1.2's 0.5 ps limit, so views written again from the
       ECO cannot hold every earlier target.
     - Minor
     - The miss stays listed with the ECO's figure, and the ECO goes on from the routed database.
     - ``make eco-views-model-compare``
