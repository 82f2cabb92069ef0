.. ===========================================================================
.. 26-ingest-lockstep-drain.rst    lockstep drains and confirmed window starts, release 1.6
.. ===========================================================================

=====================================================================
Run 26: Lockstep Drains and Confirmed Window Starts (Release 1.6)
=====================================================================

1. Cause
========

Release 1.5 ended each drain before the first beat whose window number
differed from the last beat taken. Two cases within the limits of the
specification left the streams two windows apart for good.

A wrong number inside an errored window ended the drain. With an E2 at
bin 18 of window n and number 0 in place of 2 on bin 64 of s_bin1, s_bin1
held in the middle of window n while the others held on window n+1. The
compare took s_bin1 for a window ahead, the others drained one more
window, and the next error left the streams two windows apart: 11 window
errors and none of the next 11 windows taken.

A paused source made the drained counts measure the cut of a clk reset.
Each stream drained at its own pace, so s_bin0, whose source was idle for
150 cycles, was 74 beats behind the others when rst_n came at t + 177.
After the reset each stream drained to the end of its window, and the
drained beats, 111 against 37, overruled the window number of s_bin2,
whose source was one window ahead: 12 window errors and none of the 14
windows from n on taken.

2. Changes
==========

2.1 Drain and compare
---------------------

The draining streams now move together. Every tready is low in a look
cycle, which lasts until each draining stream presents a beat; in the next
cycle exactly the streams that go on take one beat each. A paused source
therefore holds back every drain, and a clk reset finds each stream in its
window or at its end.

A drain ends before a beat of another number that follows a beat with
tlast, or one beat in where the first two beats of a new number follow no
tlast. One beat of a wrong number never ends a drain, and a tlast
followed by the same number (an early tlast, a repeated window) is
drained through. Where a stream ends one beat in, all four drain one more
window, since that stream has taken the window's bin 0.

The compare takes each stream's offset from the window numbers: one
ahead, one behind or equal. Numbers two apart count as two windows when
the drained beats differ by 64 or more that way, and as equal otherwise.
That case arises after a clk reset that finds one stream held at the
start of a window and another more than a window and a half behind it in
its own window, as a source one window ahead that has also lost beats
gives; the stream that drains a whole window after the reset shows at
least 64 beats more. The rule, the tready edges after the compare, the
recovered faults and the outcome of those that are not recovered are in
section 2.1 of the specification.

2.2 Choice of the rule
----------------------

The rule was chosen on an abstract cycle model of the ingest, outside the
repository, and then held to the RTL. The model ran 165 fault cases: on
stream 0 or stream 1, one to three missing tlasts, 1, 17 and 63 lost or
repeated beats, a window left out or sent twice by one source, a wrong
number of +1, +2 or +3 on bins 0, 1, 40, 63, 64, 65, 100 and 127 (alone
and inside a window errored by a user bit at bin 18), early tlasts at
bins 10, 60 and 100, a flipped user, E5 on all streams, and a source one
window ahead or behind together with missing tlasts, 63 lost or repeated
beats, an early tlast or a wrong number on another stream. Each ran
without a pause and under 24 patterns of one source idle for 20 to 400
cycles, with a clk reset of 8 cycles at every 7th cycle of the recovery:
4,125 jobs, none failed (no window of mixed bins, the last windows taken
as sent). Without the lockstep the paused-reset case failed; without the
confirmation the wrong-number case failed; with the drained-beat compare of
release 1.5, a window sent twice by one source, with 63 lost beats and a
one-cycle stall on another, failed.
Pairs of clk resets over 990 of the jobs failed in 37, listed in section
5. Sources two, three and four windows apart gave the outcomes that the
specification states.

The RTL was then run in the simulator against the abstract model on 180
random cases from the same faults, pauses and zero to two resets; tready
agreed in every cycle of every case.

2.3 Tests and model
-------------------

The testbench's ingest observer checks the rule in every cycle: every
tready low in a look cycle until each draining stream presents a beat,
tready high on exactly the streams that then take, the two ways a drain
ends, the compare in the cycle after the last end, and the rise at the
next edge (the streams behind, or all four). New cases joined
test=realign, which the released run test=errors (seed 1) also carries,
each from a fresh reset:

==============================  ==============================================
Case                            Faults
==============================  ==============================================
wrong number in bin 64          E2 at bin 18 of window 2 on s_bin3, number 0
                                on bin 64 of window 2 on s_bin1; one and three
                                users; also bin 120
wrong number in bin 0           number 0 on s_bin1's bin 0 of window 3
s_bin2 ahead, s_bin0 paused     s_bin2 leaves out window 2, s_bin0's source
                                idle 150 cycles, rst_n at t + 177; one and
                                three users
reset sweep                     rst_n every 37 cycles over whole recoveries,
                                about 44 resets each, of a source one window
                                ahead with s_bin0 paused 150 cycles, two
                                missing tlasts with s_bin2 paused 60 cycles,
                                and a wrong number with s_bin0 paused 80
                                cycles
s_bin1 ahead and short          s_bin1 leaves out window 1 and loses 40 beats
                                of window 2, rst_n 200 cycles after the E2,
                                so that the compare reads numbers two apart
                                as two windows
wrong number in a re-drained    a missing tlast on s_bin1 and number w+3 on
bin 0                           s_bin3's bin 0 of the next window, which all
                                four then drain again
==============================  ==============================================

On the RTL of release 1.5, with a copy of the bench that keeps that
release's observer, the cases of the first four rows were run, and the
wrong number in bin 64 or 120, the paused reset and the sweep failed
their own checks; the case of a wrong number in bin 0 passes there too,
as do the sweep's resets over two missing tlasts and those of its
s_bin2-ahead part at 0 to 111 and 296 to 664 cycles:

.. code-block:: text

   BENCH FAIL cycle 28641: wrong number in bin 64, one user: 11 window errors, expected 1
   BENCH FAIL cycle 43660: s_bin2 ahead, s_bin0 paused, rst_n, one user: 12 window errors, expected 1
   BENCH FAIL cycle 60713: sweep, s_bin2 ahead, rst_n at 148: window 4 sent and not taken
   BENCH FAIL cycle 109575: sweep, wrong number: 3 window errors, expected 1

The last two cases of the table were added after the top's first
sign-off run (section 3), whose mutant check found two survivors in the
ingest: transfer_q[1] stuck at 0, which leaves stream 1's drained count at
0, and the drain number of s_bin3 not set by the first beat of a window
drained again. Each new case fails on its mutant (``streams 1111 drain
again, expected the streams behind 1101 (window offsets 0 2 0 0)``, and
``bin tready 1000 rose in HOLD before all four streams presented a
beat``) and passes on the RTL. The expectations that the rule changes were
derived anew, each as strict as before: a missing tlast, an idle tail
without tlast, an E5 number step and a next-window number on bin 127 now
also cost the next window, with one error; two missing tlasts take window
5 first, nine take window 11. The runs errors and realign grew to 133,588
and 124,462 cycles (limits raised from 40,000 to 145,000 and 135,000). On
the new RTL every run of ``make bench`` (15), ``make bench-tracker`` (15)
and ``make revision-bench REVISION=B`` (13) passed.

The reference model follows the rule, with the drain in rounds that take
one beat from every draining stream, and 313 tests pass in about 85 s
(99 before). They include both cases of release 1.5's misses, reset sweeps
over 62 faults and three pause variants (every third cut in CI), and
mutants of the release 1.5 rule, an own-pace drain, an unconfirmed
number, a tlast that always ends and a compare without beats, each
killed. Three limit tests record the outcomes that the rule does not
recover (section 5).

2.4 Port traces
---------------

``make trace-compare TRACE_BASE=6e1f28e`` compared the 15 bench runs with
release 1.5's RTL and bench. The eleven runs without a window error are
equal at every port, test=reset included. errors (both seeds) and realign
differ, since their cases changed. regs, whose one window error is an
idle beat with every tlast in place, differs only in time: every port
shows the same sequence of values, and the 787 changes after the recovery
come 2 ns later: under the new drain the restart after its recovery comes
two cycles later.

.. code-block:: text

   test=workload:	port_trace_diff: 54 ports, 38270 changes, 0 ports differ
   test=reset:	port_trace_diff: 54 ports, 35937 changes, 0 ports differ
   test=regs:	port_trace_diff: 54 ports, 24322 changes, 36 ports differ
   test=realign:	port_trace_diff: 54 ports, 159520 changes, 38 ports differ

3. Layout
=========

Only the top's RTL changed. Synthesis gave the top 10,787 cells (10,604
before), 4,854 registers and 376 clock gates, and the top was laid out
anew three times by the same scripts in the working build folder. The
partitions' layouts and revision B's tracker were reused unchanged;
revision B's top took each new base top's DEF with revision B's tracker,
by the same merge.

The first layout left +0.4 ps of hold at FF on
u_reg_bank.ack_toggle to u_axil_slave.ack_seen (quick sign-off of size,
placement, routing, slack, constrained and exceptions). The path holds one
inverter from clk to axil_clk, and its capture leaf ended 40.8 ps after
its launch leaf at FF (81.4 ps at SS), where the placement estimate had
put the branches' medians within 9 ps (clk_control 503.8 ps, axil_slave
494.9 ps at SS). That slack is also axil_clk's allowed late offset at the
pins. The clock tree stage now repairs hold on paths between the two
clocks with 30 ps of uncertainty and then sets it back to the
constraints' 10 ps; the next layout took 38 more buffers there.

The second layout's whole sign-off run failed its electrical check: 40
spare flip-flops had their SE pins on the scan_en port net itself.

.. code-block:: text

   fail slew/func_1100/SS: 42 pins over; worst spare_g19_ff_a/SE 1.012 ns (at most 0.32), spare_g19_ff_b/SE 1.012 ns (at most 0.32)

The spares join scan_en on the port's net after global placement and are
held from the clock tree on. In this run the tree stage's setup repair
removed the buffer that also drove them and rebuffered only the flip-flops
it could move (release 1.5's layout kept that buffer). After the repairs,
each spare's SE now joins the scan-enable net of the nearest other
flip-flop, and the buffer that drives that net is held too. The same run
found two surviving mutants in the ingest, for which the bench gained two
cases (section 2.3), and failed its levels check, since the partitions had
not yet been signed off on the new bench. The third layout is the
release: scan_en drives one buffer, and the quick run's electrical check
passed.

The committed LEF and Liberty views of the top were renewed for both
revisions; the LEF is the same as release 1.5's, so the 246 east-edge
pins stay 0.192 um south of release 1.4's. No ECO script or patch fell out
of use.

4. Results
==========

The levels were signed off at the release bars one at a time, the
partitions first. The verdicts are given in the following table.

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

   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed, 1558 s
           note: survivor 12 (all): rtl/srs_gain_merge.sv:49: u_tracker.u_merge.mg_valid inverted as the condition of 'if (mg_valid) begin', in the logic of u_slice1.u_merge.smooth_q
           note: survivor 25 (all): rtl/srs_merge_engine.sv:328: u_tracker.u_merge.issue_now inverted as the condition of 'if (issue_now) begin', in the logic of u_tracker.u_merge.mg_smooth
   SIGNOFF PASS edinal_srs: 31 passed; not applicable: frozen, antenna, faults

The top's figures before and after are given in the following table (run
25's release run and this run; timing at SS, hold at FF).

========================  ============  ============
Figure                    Run 25        Run 26
========================  ============  ============
synthesized cells         10,604        10,787
cell area                 3,533.9 um2   3,282.2 um2
setup, func_1100          +15.8 ps      +18.4 ps
setup, func               +106.8 ps     +109.4 ps
hold                      +10.0 ps      +5.7 ps
hold cells                803           871
wire length               328,032 um    314,801 um
power of the block        92.84 mW      92.93 mW
top's own power           5.32 mW       5.40 mW
static drop               1.40%         1.40%
port registers, SS        31.9 ps       24.4 ps
axil_clk at the pins      20.1 / 16.7   40.9 / 24.4 ps early / late
========================  ============  ============

The power of the block at 1.0 GHz, from the project's own run, is 86.64
mW, 4.98 mW of it the top's own cells (``make power-own
POWER_MODE=func``); at 1.1 GHz the top's own cells draw 5.40 mW, 1.65 mW
in registers, 2.56 mW in the clock network and 1.20 mW in combinational
cells (``make power-groups``).

The project's own checks ran on the same layouts and passed: flat timing
in func, func_1100 and shift, the clock check, the SLVT share (top 1.1%,
block 6.2%), the scan shift through every chain, the control outputs
after reset, the launch threshold, the views' corners and the floorplan
check. The top holds 871 hold buffers, 830 of them delay cells, 324 on the
bin ports into the slices (``make hold-classes-edinal_srs``). Revision B's
top differs from the base's in M2 to M5 and V1 to V4 (``make
layer-diff-tops``, 46 layers compared). The routed top is drawn in
runs/images/edinal_srs_final.png. Revision B's top drew 92.95 mW and its
tracker 5.23 mW, with setup +29.2 ps and hold +7.2 ps.

.. code-block:: text

   SLACK func_1100 slow setup wns      4.5 ps  tns        0.0 ps  failing 0  s_bin1_tuser[6] -> u_ingest.drain_number[4]$_DFFE_PP_/D
   SLACK func_1100 fast hold  wns      8.4 ps  tns        0.0 ps  failing 0  u_gather.result[1257]$_DFFE_PP_/QN -> u_gather.coarse_q[137]$_DFF_P_/SI
   CROSSING func_1100 axil_clk against clk at the pins: 40.9 ps early, 24.4 ps late
   CLOCK clk      slow  30059 sinks  insertion   537.2 ps  earliest   451.1 ps  window   47.3 ps
   PORTS clk      slow    856 registers, 227 gated  mean   472.1 ps  largest offset   24.4 ps at u_slice3/u_ingest.delay_q[1194]$_DFF_P_/CLK, ungated
   clock_tree_check: func_1100, 0 violations

5. Not run, and weaknesses
==========================

``make release`` on a clean checkout was not run: the layouts were built
in the working build folder and each level signed off there. CI
(``.ci/run``) passed with HOME unset on a clean clone of commit 68e9047
in 2,028 s on an idle machine, over its aim of 20 minutes; the tracker's
function step took 2,028 s (1,621 s in run 25), since the errors run grew
from 33,470 to 133,588 cycles.

The rule does not recover every combination of the listed faults. The
reference model's tests record three outcomes, and the abstract model
showed the same:

- two consecutive beats of one wrong number, +2 on bins 40 and 41 of
  s_bin1, read as a window start and leave the streams four windows apart,
  so that with one user every later window is taken whole with mixed bins
  and no error; with +1, a clk reset after the second beat leaves them two
  windows apart;
- s_bin0's source stalls on bin 127 (an E1), a clk reset comes during the
  stall, and s_bin0's next bin 0 carries +2: the wrong number on the held
  bin 0 misleads the compare, and the streams end four windows apart with
  the same outcome;
- a second clk reset within the recovery that follows a first failed 37
  of 990 fault and pause cases in the abstract model (a held bin 0 of a
  wrong number, and a source one window ahead with a wrong number or 63
  repeated beats on stream 0), leaving two streams two windows apart, an
  E2 in every window.

These stand in section 2.1 of the specification with their outcome. A
missing tlast, an idle tail, an E5 number step and a next-window number
on bin 127 now cost one more window than in release 1.5. The bench
reaches the two-window compare only where the drained beats differ by
+64 or more; no case reaches -64. The case of the re-drained bin 0 is
caught only by the observer's tready checks. The wrong number on bin 0
and part of the reset sweep pass on release 1.5's RTL too. The flat setup
slack in func_1100 is +4.5 ps, on s_bin1_tuser[6] into the ingest's drain
number (+18.4 ps in the sign-off command's timing by views), and the
top's hold +5.7 ps on the bin ports into slice 0. axil_clk's allowed late
offset at the pins is 24.4 ps, 1.8 ps narrower than release 1.4's. The
top's DRC read 144 of 720 windows.
