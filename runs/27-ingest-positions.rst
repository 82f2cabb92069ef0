.. ===========================================================================
.. 27-ingest-positions.rst    ingest recovery by stream positions, release 1.7
.. ===========================================================================

=====================================================================
Run 27: Ingest Recovery by Stream Positions (Release 1.7)
=====================================================================

1. Cause
========

Release 1.6 read each stream's offset at the compare from its window
number, and a difference of two windows from the beats drained since the
error edge. A clk reset clears those counts, and after a reset in a
recovery that had already sent streams on to drain another window the
counts measured where the reset cut each stream, not the skew. Four cases
left the streams apart for good. With s_bin2 a window ahead, number 0 on
bin 0 of window n on s_bin0 and one rst_n 371 cycles after the E2, s_bin2
restarted two windows ahead (an E2 on bin 0 of every later window). A
second rst_n in the recovery that followed a first did the same. Two
beats of a wrong number at bins 40 and 41, and a stall on bin 127 with a
reset and a wrong number on the next bin 0, read as window starts and put
the streams four windows apart, every window then taken whole with bins
of different source windows. The first case lies inside release 1.6's
own promise.

2. Changes
==========

2.1 Recovery by positions
-------------------------

From the error edge each stream finds its position, the window number and
bin of its next beat, from the beats that it takes: a window number
counts once three beats in a row carry it, and a window starts after a
tlast with the next number on the port, or on the first of three beats of
a new number, moved back to the nearest tlast three to five beats before.
All four streams take together, one beat every second cycle, until every
position is known, so no stream moves away from another. The target is
then the bin 0 at or after the stream furthest ahead, with each position
read against stream 0 within 256 beats, and the others drain to it. No
count from the error edge is kept, so a clk reset loses nothing that the
next recovery needs: it finds the positions again from the streams, and
the streams are no further apart than when the reset came.

Three faults of the rule were found and mended before the layout.

- The bench's new observer found that RUN resumed from the target without
  a beat on every port. The stream that reached the target last had just
  taken its last beat, and a source idle for two cycles after each window
  gave an E1 at the first RUN edge each time (one window of eight taken).
  That look cycle now lasts until all four present a beat.
- An independent reading of the rule (design review, IR-1 to IR-6) found
  that an early or extra tlast followed by one beat of the next number
  gives a position at a tlast up to 125 beats off. With s_bin1 a window and
  three beats ahead of the others, the compare read it 256 beats ahead,
  and the streams restarted four windows apart. A position found at a tlast
  now stands only when three beats of its number give it again, or when
  all four positions agree at bin 0; otherwise the compare drops it. A run
  of three counts only on its third beat, since a stream whose position is
  dropped may be deep in a run.
- The same reading found that the limits leave one beat between the
  largest source skew allowed (254 beats) and the 256 beats within which
  the target is right, and that a clk reset ending while some sources
  present a beat and others do not is an E1 at the first edge of RUN. Many
  such resets in one recovery move the streams apart. Holding tready after
  a reset would change the port traces of every run, so this stays open
  (signoff/pending, row ingest_combinations).

Section 2.1 of the specification gives the rule, the cycles, the limits
and the cost: a single error in aligned streams costs only its window
when each stream takes three beats of the window's number before its end,
and an E1, an error edge at a tlast and a source a window ahead or behind
cost one window more than in release 1.6.

2.2 Tests and model
-------------------

An ingest sweep was added (tb/srs_ingest_sweep_tb.sv, ``make
ingest-sweep``, in CI): the ingest alone against 20,000 random cases of up
to three faults within the limits, up to two source pauses, a stall on bin
127, a pause after each window and up to three clk resets, checking that
no window is taken with beats of different source windows and that every
window is taken once the first one after the last event is. It passes,
the first window coming at most 4 windows after the last event.
It fails on release 1.6's ingest (432 of the first 5,000 cases), on
the ingest before the RUN fix (965 of 5,000, once the pauses after each
window were added), and on an ingest that
confirms numbers with two beats (``make selftest-ingest-sweep``).

The bench's observer follows the new rule cycle by cycle, and test=realign
(also run by test=errors seed 1) holds the four cases above, each failing
on release 1.6's RTL, a variant of the first with a paused source and one
reset, resets every 111 cycles over whole recoveries followed by a second
reset in the recovery that follows, with a paused source, for a stream a
window ahead with a wrong bin 0, 27 repeated beats, two wrong beats with
missing tlasts and a stall on bin 127, three cases for the tlast
distances of a position from three beats, the repeated bin 50 with idle
cycles after each window, and the early tlast with number 0 after it,
which takes windows four apart on the RTL before the confirmation. No
run, case, check or seed was dropped; cases with sources a window apart
restart a window later, and their sweeps send one or two windows more.
errors grew to 265,184 cycles and realign to 255,308 (limits
285,000 and 275,000). Revision B's bench patch was renewed (line numbers
and one context line).

The reference model (model/srs_model.py) follows the same rule, the
confirmation of positions found at a tlast and the wait for four beats
before RUN included. Its tests grew from 313 to 550 and one known miss:
the four cases with a reset swept over their rounds, the target table
across the mod-512 wrap, the framing by both ways and each tlast distance,
and a sweep of 69 faults in three pause settings with a first and a second
reset at sampled rounds, each with mutants of the rule that they kill.
Outside the repository, the full sweep (a reset at every 8th and every 4th
round, 895,857 runs) found no failure on the rule before the confirmation;
it was not repeated on the final rule, whose sampled sweep in the tests
passes. The known miss is an input that the limit's wording allowed: a
source sends a window twice with 50 repeated beats in each copy, which
puts the streams 257 beats apart; section 2.1 now counts the repeated
beats since the last window that the ingest took complete, so the input is
beyond the limit, and the test stays as an expected failure.

2.3 Port traces
---------------

``make trace-compare TRACE_BASE=b4cd1b7`` ran every bench run on release
1.6's RTL and bench and on this commit's. The ten runs without a window
error are equal at every port. The five with window errors differ as the
rule gives: errors and realign by their new cases, errors seed 2 by the
cost of each recovery (19 windows instead of 23), reset by one window (12
instead of 14), whose error edge comes at a tlast, and regs by one window
(6 instead of 7), whose E1 leaves the streams a beat apart.

3. Layout
=========

Only the top's RTL changed, so the partitions' layouts are those of release
1.6, rebuilt here from the same netlists. The top of both revisions was
laid out anew four times.

- The first placement failed: the ingest, now 1,068 cells and 156.4 um2,
  filled 91% of its fence in the strip beside the tracker, and detailed
  placement was 120 sites short. The fence now reaches into the west ends
  of the channels on either side of the middle row, up to the slices'
  halo, and holds the ingest at 69%.
- The third layout's flat timing failed func_1100 by 0.5 ps on
  s_bin2_tvalid into the enable of a clock gate of the ingest, since the
  position found at a tlast was written when all four tvalid were high.
  It is now written when its own stream presents the beat, with the same
  result.
- The project's clock check then found slice 2's port registers 39.5 ps
  after the mean of all port registers at SS, against 30 ps: the top's
  clock stage had kept a delay buffer that left slice 2's branch 8.8 ps
  past the target by the placement estimate. A delay buffer is now kept
  only while its branch stays within the tolerance of 8 ps past the
  target, and the port registers came within 28.6 ps.

The 246 m_chn and s_qry pins on the east edge lie 4.416 um further north
than in release 1.6's views, since the pin placer places their group
within the middle row by the placement. No ECO script fell out of use.

4. Results
==========

The levels were signed off at the release bars one at a time, the
partitions first. The partitions' layouts and RTL are those of release
1.6; every level's run read the new ingest and bench. The verdicts are
given in the following table.

==================  ==============================================  =========
Level               Verdict at the release bars                     Checks
==================  ==============================================  =========
srs_slice           SIGNOFF PASS                                    29
srs_tracker         SIGNOFF PASS                                    29
edinal_srs          SIGNOFF PASS, DRC and LVS included              31
srs_tracker_rev_b   SIGNOFF PASS, frozen with base layers kept      30
edinal_srs_rev_b    SIGNOFF PASS, DRC and LVS included              31
==================  ==============================================  =========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2009 s
           note: survivor 3 (all): rtl/srs_ingest.sv:172: u_ingest.since_current_next[3] inverted in 'since_current_next[k] >= 3'd4', in the logic of u_ingest.window_bin
           note: survivor 12 (all): rtl/srs_gain_merge.sv:49: u_tracker.u_merge.mg_valid inverted as the condition of 'if (mg_valid) begin'
           note: survivor 25 (all): rtl/srs_ingest.sv:337: u_ingest.transfer_q[1] stuck at 0
           note: survivor 27 (all): rtl/srs_merge_engine.sv:328: u_tracker.u_merge.issue_now inverted as the condition of 'if (issue_now) begin'
           note: survivor 103 (control): rtl/srs_ingest.sv:175: 'tlast_history_next[k][5] && (since_current_next[k] >= 3'd5)' stuck at 0
   SIGNOFF PASS edinal_srs: 31 passed; not applicable: frozen, antenna, faults

The top's mutants came to 26 of 30 and 19 of 20 in control, against 26 and
14. Three of the survivors are the ingest's. Mutant 3 is equivalent: bit
0 inverted never moves a value across 4. For mutants 25 and 103 the bench
gained two cases after the sign-off runs (commit e3009a6): the position
from a tlast five beats back now occurs on every stream, and a user bit on
bin 125 needs the error edge's beats to set each stream's number. A copy of
the RTL with each mutant (103 on each of the four streams) fails
test=realign. The sign-off runs were not repeated with these cases; they
ran in CI's function checks of every level on the release commit.

The top's figures before and after are given in the following table (run
26 and this run; timing at SS, hold at FF).

========================  ============  ============
Figure                    Run 26        Run 27
========================  ============  ============
synthesized cells         10,787        10,890
cell area                 3,282.2 um2   3,586.6 um2
ingest fence              strip only    1,109 cells, 70%
setup, func_1100          +18.4 ps      +14.5 ps
setup, func               +109.4 ps     +105.5 ps
hold                      +5.7 ps       +8.2 ps
hold cells                871           866
wire length               314,801 um    326,457 um
power of the block        92.93 mW      92.91 mW
top's own power           5.40 mW       5.40 mW
static drop               1.40%         1.40%
port registers, SS        24.4 ps       28.6 ps
clock window              47.3 ps       56.9 ps
axil_clk at the pins      40.9 / 24.4   38.7 / 48.0 ps early / late
========================  ============  ============

The power of the block at 1.0 GHz, from the project's own run, is 86.63
mW, 4.96 mW of it the top's own cells (``make power-own
POWER_MODE=func``); at 1.1 GHz the top's own cells draw 5.40 mW, 1.66 mW
in registers, 2.40 mW in the clock network and 1.33 mW in combinational
cells (``make power-groups``).

The project's own checks ran on the same layouts and passed: flat timing
in func, func_1100 and shift, the clock check, the SLVT share (top 1.1%,
block 6.0%), the scan shift through every chain, the control outputs
after reset, the launch threshold, the views' corners and the floorplan
check. The top holds 866 hold buffers, 826 of them delay cells, 428 on the
bin ports into the slices (``make hold-classes-edinal_srs``). Revision B's
top differs from the base's in M2 to M5 and V1 to V4 (``make
layer-diff-tops``, 46 layers compared). The top keeps 374 spare cells in
22 clusters, every one in place (``make spare-report``). The routed top
is drawn in runs/images/edinal_srs_final.png. Revision B's top drew 92.93
mW and its tracker 5.23 mW, with setup +29.2 ps and hold +7.2 ps.

.. code-block:: text

   SLACK func_1100 slow setup wns     13.9 ps  tns        0.0 ps  failing 0  s_bin2_tuser[7] -> u_ingest.take_q[2]$_SDFF_PP0_/D
   SLACK func_1100 fast hold  wns      9.2 ps  tns        0.0 ps  failing 0  u_gather.result[555]$_DFFE_PP_/QN -> spare_g5_ff_b/SI
   CROSSING func_1100 axil_clk against clk at the pins: 38.7 ps early, 48.0 ps late
   CLOCK clk      slow  30094 sinks  insertion   548.2 ps  earliest   452.6 ps  window   56.9 ps
   PORTS clk      slow    914 registers, 263 gated  mean   474.1 ps  largest offset   28.6 ps at u_tracker/u_twiddle.tw_im[10]$_SDFFE_PP0P_/CLK
   clock_tree_check: func_1100, 0 violations

5. Not run, and weaknesses
==========================

``make release`` on a clean checkout was not run: the layouts were built
in the working build folder and each level signed off there. CI
(``.ci/run``) passed with HOME unset on a clean clone of commit c2a050b
in 1,961 s, over its aim of 20 minutes; the tracker's function step took
1,959 s (2,028 s in run 26).

The ingest realigns the streams only while they are less than 256 beats
apart, and the limits of section 2.1 take 254 of them: an E1 or a shifted
position at that skew, or many clk resets that each end with a beat on
some ports and not others, can restart the streams four windows apart
(design review IR-2, signoff/pending). The ingest sweep places its faults
in three windows and draws at most three at once; the model's full sweep
ran on the rule before the confirmation of positions found at a tlast,
and the final rule's sweep is the sampled one of the tests. An E1, an
error edge at a tlast and a source a window apart each cost one window
more than in release 1.6. The top's port registers come within 28.6 ps
of their mean, against 30 ps, and axil_clk's early side at the pins is
2.2 ps narrower than in release 1.6. The 246 east-edge pins moved.

