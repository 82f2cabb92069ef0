.. ===========================================================================
.. design_review.rst    Edinal-SRS plan review findings and fixes
.. ===========================================================================

==========================
Edinal-SRS Design Review
==========================

1. Review
=========

The plan for Edinal-SRS was reviewed against its requirements before design
work began. Each reading was made independently and worked concrete cases
through the plan, such as a bin stream that misses one beat, a reset during
a register access, or a merge and a query of one user. Nothing was simulated
or built for the review. The first review gave findings DR-1 to DR-12, and a
second review of the plan gave SR-1 to SR-3. A third review took the
placed clock trunk, the top's supply and bump grid, and revision B, against
the requirements and the figures of the built block, and gave CR-1 to CR-9.
The review of the plan for release 1.1, which recovers power by clock gating
of registers and memories, gave PR-1 to PR-3. The review of the plan for
release 1.2, which adds spare cells and builds revision B in metal, gave
four findings. They are listed as 1.2/SR-1 to 1.2/SR-4, apart from the
second review's SR-1 to SR-3. The review of the plan for release 1.3, a
1.1 GHz speed grade of the same layout, gave SG-1 to SG-3. The review of
the ingest's recovery by stream positions in release 1.7 read only its
rule in section 2.1, ran its own cycle model of that reading, and gave
IR-1 to IR-6.

The severity grades are defined in the following table.

========  ================================================================
Grade     Meaning
========  ================================================================
high      The plan could not meet a requirement in normal operation, or a
          planned change could not be made.
medium    A requirement fails in a corner case, or a budget can be
          exceeded.
low       A result is biased, or a margin is too small for the flow.
========  ================================================================

2. Findings
===========

Each fix is stated as it now stands in the specification, whose sections
the Fix column cites. Bench runs are named by their plusarg. The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - ID
     - Failing case
     - Grade
     - Fix
     - Covered by
   * - DR-1
     - One 64-bit gain read per cycle starves more than four
       multiply-accumulates per slice. With three, a subband takes 22
       cycles and misses the 16-cycle goal.
     - high
     - Word h of tap i lies in bank (2i + h) mod 4, so the two words of a
       tap are in different banks. A slice reads ceil(NUM_MACS / 4) banks
       per cycle and leaves the others to merges. The goal holds for 4 to
       6, and this revision builds 4 (sections 2.6 and 5.4).
     - ``workload`` (FIGURE subband_cycles), reference model tests of the
       bank schedule for 3 to 6
   * - DR-2
     - One beat missed on one stream leaves the four streams a bin apart
       for good. A short window rewrites the candidate set that a merge is
       reading.
     - high
     - Each stream has its own tready. Error classes E1 to E5 are checked,
       every stream drains to the end of its own window, and the four
       restart together. Only a complete window starts a merge or flips the
       candidate parity (section 2.1).
     - ``errors``
   * - DR-3
     - A register access that meets a reset of the clk domain alone is
       never answered. AXI4-Lite has no time-out, and the host waits
       indefinitely.
     - high
     - The slave completes every access that it has accepted. While the
       clk domain is in reset it answers with SLVERR and read data 0, and
       its ready outputs are low (section 4.2).
     - reset runs
   * - DR-4
     - The displacement margin, planned as a later change, puts a shift
       select, a carry-save stage, a compare level and an enable gate into
       the list-update loop. They add 170 to 200 ps against 60 ps of slack
       kept.
     - high
     - The list-update path keeps at least 200 ps of setup slack at SS
       after routing (section 9).
     - tracker run records, which report the slack of the loop
   * - DR-5
     - Skew budgeted on mean arrivals can exceed 100 ps. Slice sinks at
       500 to 550 ps and tracker sinks at 440 to 490 ps span 110 ps.
     - medium
     - One arrival window of 100 ps, ending at 590 ps, holds every sink.
       Each partition keeps its arrivals within 40 ps, and registers on
       port paths stay within 30 ps of their mean (section 8).
     - insertion and skew script
   * - DR-6
     - The ports go on handshaking after a reset pin falls. On release a
       ready output rises before the register behind it has left reset.
     - medium
     - Port outputs are gated during reset. The reset fan-out has the
       same depth at every level, and the gates open one edge after every
       level leaves reset (section 4.2).
     - reset runs
   * - DR-7
     - The next window overwrites the list that the merge of the previous
       window needs.
     - medium
     - The final list is copied into a merge register at the last list
       update of the window (section 2.4).
     - ``back_to_back``
   * - DR-8
     - An interlock between a merge and a query of the same user stalls
       reconstruction for the whole merge.
     - medium
     - The merge runs in the banks that reconstruction leaves free and is
       aligned to a period. Its write-back trails the reads, and the
       subband of the merge period sees the old state and every later
       subband the new one (section 2.6).
     - ``same_user``, ``workload``
   * - DR-9
     - The 128-cycle bound of the merge was counted from the merge start.
       A merge that waits 20 cycles and then reads for 128 cycles picks up
       candidates of window n+2.
     - medium
     - Every merge read falls within 128 cycles after the last candidate
       write of its window. In this design the reads lie between
       t_last + 17 and t_last + 53 (section 2.6).
     - ``back_to_back``
   * - DR-10
     - Smoothing by truncation has a dead zone and a bias. With SMOOTH = 3
       a tracked value of 20 never moves towards a new value of 27.
     - low
     - 2^(SMOOTH-1) is added before the shift, and SMOOTH runs from 0 to 3
       (section 2.4).
     - ``smooth``, reference model tests
   * - DR-11
     - The budget of a path between partitions left nothing for
       uncertainty and skew.
     - low
     - The 1 ns is shared as 200 ps for the partition output, 350 ps for
       the top's route, 300 ps for the partition input and 150 ps in
       reserve (section 9).
     - flat timing script
   * - DR-12
     - An outline of 160 x 340 um leaves rows of 56.4 um for the
       partitions, at 57% utilization.
     - low
     - The outline is about 160 x 360 um and is set from the first
       synthesis. The shape and the 52% utilization are given in
       section 7.
     - floorplan check on the trial netlist
   * - SR-1
     - A stream mismatch is found after streams 1 to 3 have moved into
       window n+1, or a tlast is missing. After draining, the streams stay
       one window apart for good.
     - high
     - tuser carries a 2-bit window number. From the error edge the four
       streams take beats together until each has found its position from
       three consecutive beats of a number and the nearest tlast, and then
       drain to the bin 0 at or after the stream furthest ahead, read
       within 256 beats. A clk reset clears the positions but cannot move
       the streams apart (section 2.1).
     - ``errors`` and ``realign`` (missing tlasts, wrong window numbers on
       one and two beats and on bin 0, a source a window ahead, a stall on
       bin 127, clk resets over whole recoveries, a second reset, a paused
       source), ``make ingest-sweep`` (20,000 random cases), reference
       model tests
   * - SR-2
     - An asynchronous reset gate changes valid and ready inside the setup
       window of the running neighbours. Neither timing nor zero-delay
       simulation shows it.
     - medium
     - Assertion passes the two-flop synchronizer too. The port gates
       close at the third edge, from registers, and the logic is reset two
       edges later. The minimum reset lengths count these cycles
       (section 4.2).
     - reset runs, and timing of the gated outputs as ordinary port paths
   * - SR-3
     - An output stall in mid-subband holds a same-user merge beyond its
       128-cycle bound, or overflows the gather.
     - high
     - The top starts a subband only with room for its whole vector
       reserved in the output buffer. A started subband runs to its end,
       and ingest and merges carry on (section 2.7).
     - ``stall``
   * - CR-1
     - Between two partitions the 150 ps left for uncertainty, skew and
       OCV is overdrawn at the plan's own limits: 30 ps + a 100 ps window
       + 5% of two uncommon paths of at least 250 ps each is 155 ps.
     - medium
     - The partitions' registers lie within 70 ps of each other at SS, a
       bound that the one arrival target of every branch keeps
       (section 8).
     - flat timing of every crossing, and the clock-window script's
       per-partition arrivals (run 12)
   * - CR-2
     - The partitions' 200 ps and 300 ps budgets name no reference, so an
       insertion of 250 ps would seem to leave -50 ps behind an output.
     - low
     - The budgets count from the mean clock arrival at the partition's
       port registers (section 9).
     - the partitions' port budgets in their sign-off runs
   * - CR-3
     - The check at FF has no pass criterion, and the branches to slices
       0 and 3 carry about 74 um of M7 more than those to slices 1 and 2,
       which scales less than cells from SS to FF.
     - low
     - Hold is met at FF on every path between levels, and each branch's
       arrival is reported at SS and FF (section 8).
     - run 09 (branch arrivals), sign-off hold at FF (run 12)
   * - CR-4
     - The partitions' drop is read with every M6 pin as an ideal supply,
       the top's with each partition's current at its centre column, so
       the sum of the two is no bound.
     - medium
     - None in the grid. The figures of both readings stand in the open
       item of the top's drop, both rails named (section 9).
     - open: signoff/pending, run 11
   * - CR-5
     - Square 19 um pads at a diagonal offset of 19 um would touch at their
       corners.
     - medium
     - The block's supply pins are the M9 strap pieces under each bump
       site; the chip's bump pads are round, 19 um across, and stand
       26.9 um apart between rails (section 9).
     - the grid and routing checks of the top
   * - CR-6
     - The drop is given without a corner; at SS with the same power the
       top's 2.50% would scale by (0.7/0.63)^2 to 3.09%.
     - low
     - The drop is read at TT on the testbench's workload, as the
       sign-off command does (section 9).
     - sign-off ir check (run 12)
   * - CR-7
     - A gate on entry 7's power alone would take a full list's entry 7
       from the last window for the first bin of the next.
     - medium
     - The compare takes entry 7 as live only when it holds an entry of
       the current window, as the base's insertion does (section 12.5).
     - ``trace-compare-rev_b`` over every bench run at MARGIN 0, ``margin``
   * - CR-8
     - "Sampled as NOISE_FLOOR is" is one bin off, since the noise-floor
       flag is registered a cycle before the compare with entry 7.
     - low
     - A MARGIN write applies from a later bin, and the bins of one window
       may be compared with either value (section 12.1).
     - ``margin``
   * - CR-9
     - The margin run's entry 7 of 200,000 divides exactly by 8, 4 and 2,
       so a margin that rounds instead of truncating passes it. In the
       shift mode the tracker's chains are one flip-flop longer, so
       revision B does not equal the base at scan_out[9:8].
     - low
     - The equality with the base is stated for the functional mode. The
       margin run draws entry 7's power at random from 60,000 to 400,000,
       so seven cases in eight do not divide by 8, and the reference model
       tests 200,007.
     - ``margin``, reference model tests
   * - PR-1
     - Gating and power recovery as planned would spend the list update's
       reserve. Release 1.0 keeps 272.9 ps in the base and 232.3 ps in
       revision B, whose margin compare took about 40 ps after threshold
       swaps along the loop. A gate on the eight list entries would end the
       loop at its enable pin, one gate and a leaf net ahead of the flops,
       and size recovery could take the base down to 200 ps. Revision B, on
       a frozen placement, would then end near 160 ps.
     - high
     - The strongest-bin list and its decision output registers are not
       gated, and the list update's cells are left out of size recovery and
       threshold swaps. The base keeps at least 241 ps, so that both
       revisions keep 200 ps (sections 4.4 and 9).
     - list-update slack of both revisions, read at the flops and the gate
       enables (runs 19 and 20)
   * - PR-2
     - TRK_CTRL[5:4] are new flops. With gate inference on, synthesis of
       revision B could put their write enable on a new gate or share a wider
       one, while the ECO can add no gate to the frozen tree. On an ungated
       leaf MARGIN would then load the write data in every cycle, and both
       the equivalence check and ``margin`` would fail.
     - high
     - Revision B's reference netlist is synthesized with gate inference
       limited to the base's gates. The MARGIN flops are excepted, so each
       keeps its load enable in its data path (sections 4.4 and 12.5).
     - equivalence of revision B's layout against that reference, and
       ``margin`` at every edge of section 12.2 (run 20)
   * - PR-3
     - The kept floorplan cannot hold 52% within one point after recovery.
       The partitions route at 51.8%. Gating removes the hold buffers of
       gated flops and recovery removes and shrinks cells, so on the same
       outlines the tracker falls below 51% once it loses about 30 um2 of
       its 1,940 um2.
     - medium
     - Recovery is done at placement. Each partition's outline is set again
       at 52% from the gated netlist after recovery, and the top's placed
       trunk is rebuilt on that floorplan (section 7).
     - floorplan check on the routed layouts (runs 19 and 20)
   * - 1.2/SR-1
     - A margin compare from generic RVT spares cannot keep 200 ps on the
       list update. The base kept 306.3 ps, and release 1.1's fresh SLVT
       cells took 65.2 ps of it. RVT is about 1.55 times slower than SLVT
       at SS along an eleven-level path, and one full adder a cluster
       spreads the carry-save stage over most of the tracker.
     - high
     - The tracker holds a list field of SLVT spares beside the list
       update, about 1.5 times each kind that revision B's list cone takes
       when mapped onto the spare kinds, with stronger drives for its
       fan-out. The base keeps the list update to 650 ps and the fan-out of
       bin_qualifies to 300 ps at layout, since revision B's enable gate
       enters there (section 13.2). Revision B was built from spares on the
       first routed 1.2 base and the base changed twice before release.
     - list update of revision B at SS: 267.4 ps in the metal-only layout
       (run 22)
   * - 1.2/SR-2
     - The top's trunk script puts every register on clk into one of four
       groups by name and stops on any other, and adding the spare
       flip-flops to the ingest group would spread that leaf tree over the
       fence.
     - medium
     - The top's spare flip-flops get a branch of their own in each fence,
       balanced to the common arrival with the other branches (section
       13.1).
     - the project's clock-tree check at SS and FF on the top (run 22: a
       single spare branch over both fences left a 106.9 ps window and a
       74.4 ps port register offset; one branch a fence gives 51.9 ps and
       22.0 ps)
   * - 1.2/SR-3
     - A dont_touch spare flip-flop stops the tree builder at every level.
     - medium
     - dont_touch is set on spare gates and ties only. Spare flip-flops are
       left out of recovery at placement by name, and are held by
       dont_touch once the tree is built (section 13.1).
     - the tree stage of every level, and the spare report: every spare of
       the placed layout in the final layout, in place (run 22)
   * - 1.2/SR-4
     - The kit has no multiplexer cell, and the scan flip-flop SDFHx1 has
       only QN and no reset. A MARGIN bit made of a flip-flop and a hold
       multiplexer is never cleared, so a netlist run from all ones keeps
       MARGIN at 3 and equivalence fails under reset.
     - medium
     - AO22 and AOI22 take the multiplexer's role in the mix. Each MARGIN
       bit is a spare flip-flop whose hold select and synchronous reset are
       mapped from the RTL onto spare gates of the nearest clusters that
       have them free, with an inverter on QN where Q is needed (sections
       13.1 and 13.4).
     - gate-level bench runs of revision B from random starts and all
       ones, ``margin``, and equivalence of revision B's layout with its
       RTL (run 22)
   * - SG-1
     - A base held to 759 ps on the list update leaves revision B past its
       800 ps bound: revision B from fixed spares cost 107 ps on the loop
       in release 1.2, and spares cannot be resized.
     - high
     - The base keeps the list update at most 650 ps and bin_qualifies'
       fan-out within the layout's 300 ps, in every mode (section 9). The
       last list entry, which the margin compare reads, is placed with
       the drive of that load (section 13.2).
     - list update of the base and of revision B on their final layouts in
       func and func_1100 (``make list-slack``, ``make
       eco-timing-srs_tracker``, run 23)
   * - SG-2
     - At 909 ps the 200 ps list reserve is silently unmet. The list-slack
       script added 1,000 ps less the bound whatever the period, and the
       flat and ECO timing scripts timed the loop only in a mode named
       func.
     - high
     - The reserve is stated as path bounds valid in every mode, 800 ps in
       revision B and 650 ps in the base. The scripts that time the loop
       take the mode's period from the grade table and run in both
       functional modes, and every entry that named only func gained
       func_1100 (sections 4.3 and 9).
     - the list-slack, flat-timing and ECO-timing scripts in func_1100,
       each seen to fail on a loop past its bound (``make
       selftest-grades``, ``selftest-list-slack``, ``selftest-eco-timing``)
   * - SG-3
     - The top's hold cells come from the bin ports and the slices'
       results, not from the ingest branch, so clocking the ingest later
       would not remove them, and lower thresholds shorten clock-to-output
       at FF.
     - medium
     - The clock step is dropped. Hold cells are sorted by the start and
       end of their chain at FF before any threshold swap (section 9.1),
       and the flip-flops that launch between levels stay RVT.
     - the hold-class report of the top on the 1.2 and 1.3 layouts, with
       the count at most 1,000 (``make hold-classes-edinal_srs``, run 23)
   * - IR-1
     - An early or extra tlast followed by one beat of the next number
       gives a position at a tlast up to 125 beats ahead of the stream.
       With s_bin1 a window and 3 beats ahead, the compare read it 256
       beats ahead, and the streams restarted four windows apart, taking
       every window with bins of different source windows.
     - high
     - A position found at a tlast is unconfirmed until three beats of its
       number give it again. Unconfirmed positions stand only when all four
       agree at bin 0, and otherwise the compare drops them (section 2.1).
     - ``realign`` case of an early tlast and number 0 after it, with the
       sources 131 beats apart, which takes windows four apart on the
       RTL before the fix; ``make ingest-sweep``
   * - IR-2
     - The 254 beats of source skew leave one beat for shifted positions
       and E1 slips. A clk reset that ends while some sources present a
       beat and others do not gives an E1 at the first edge of RUN, and
       many such resets in one recovery move the streams apart without
       bound.
     - high
     - None in the design. Holding tready low after a reset until all
       four streams present a beat would change the port traces of every
       run after its reset. Section 2.1 states the budget and the E1 of
       such a reset, and the limit stays open in signoff/pending.
     - none; the limit is stated in section 2.1 and the integration notes
   * - IR-3
     - A window left out or repeated by each of two sources, in opposite
       directions, puts the streams 256 beats apart within the limits as
       worded, and the windows are then taken four windows apart.
     - medium
     - The limit is one window left out or repeated over all four sources
       (section 2.1).
     - ``make ingest-sweep`` (one window fault a case)
   * - IR-4
     - An E1 always costs one more window, whatever its bin, against the
       stated cost of an error on bin 123 or earlier.
     - medium
     - The cost of an E1, an error edge at a tlast and a source a window
       apart is stated (section 2.1).
     - ``errors`` error cases, whose expected windows follow it
   * - IR-5
     - "After the last beat of number c" leaves out the tlast of bin 127,
       which carries number c, so a wrong number on bin 0 shifts the
       position a beat where the RTL does not.
     - medium
     - The search covers the beats at or after the last beat of number c,
       as built (section 2.1).
     - ``realign`` cases of a position found from a tlast four and five
       beats back
   * - IR-6
     - RUN resumed from the target without a beat on every port, so a
       source idle in that cycle gave an E1 and two more windows lost.
     - medium
     - That look cycle lasts until all four streams present a beat
       (section 2.1).
     - ``realign`` case of bin 50 sent twice with two idle cycles after
       each window; ``make ingest-sweep`` (pauses after each window)
