.. ===========================================================================
.. 25-ingest-drain-end.rst    ingest drains end at the window's end, release 1.5
.. ===========================================================================

====================================================================
Run 25: Ingest Drains End at the Window's End (Release 1.5)
====================================================================

1. Cause
========

After an error every stream without tlast drained through its next tlast,
and the compare in HOLD told the streams' positions from the beats that
each had drained since the error. A missing tlast made a drain run on
through the following window, so three missing tlasts on s_bin1 carried
stream 1 three windows ahead of the holding streams. A clk reset in that
state cleared the drained counts, and only the 2-bit window numbers were
left. With rst_n at edge t + 336 (stream 1 at bin 82 of window n + 3) the
compare after the reset took stream 1, two windows ahead, as two behind,
and RUN resumed four windows apart: with one user every later window was
counted complete with slice 1's bins from the window four later. With
rst_n at edge t + 276 (bin 22) the offsets read equal and RUN resumed two
windows apart, with an E2 in every window until the sources were
realigned from outside. The skew that the reset hid was made by the
ingest's own drains.

2. Changes
==========

2.1 Drain rule
--------------

A draining stream now takes one beat every second cycle. After the error
edge and after each beat that it takes, its tready is low for a cycle while
the beat on the port is read, and it holds, without taking that beat, if
its window number differs from that of the last beat the stream
transferred. A drain therefore ends at the end of the stream's own window,
by tlast or by the change of number where tlast is missing, and no drain
moves a stream a whole window away from the others. A stream that drains
one more window after a compare takes its first beat without reading it.
The number is not compared on a stream that has transferred no beat since
the last clk reset. The compare, the offsets and the tready edges after it
are unchanged. The rule, the recovered skews and the outcome of each skew
that is not recovered are in section 2.1 of the specification.

The rule was chosen on an abstract cycle model of the ingest (outside the
repository), against missing tlasts on one or two streams (one to four in
a row), lost and repeated beats (1 to 127), sources one window apart, wrong
numbers, early tlasts, and combinations of a beat skew or a window skew
with two missing tlasts, with one and three users, each with a clk reset
of 8 cycles at every 11th cycle of the recovery and with pairs of resets.
The rule of release 1.4 failed 129 to 318 reset placements of each
missing-tlast case. A cap of one window on a drain and a cap relative to
the least-drained stream each failed only with two resets. The new rule
failed none. A rule that drains at full rate and holds after the first
beat of a new number, one beat late, also failed none in that model, and
would have kept the timing of drains that end on tlast; it was not built.

The new compare lies on an input path: s_bin1_tuser[6] to
u_ingest.ready_q[1] is the top's worst setup path in flat timing,
+10.8 ps in func_1100. The top gained 10 synthesized cells (10,594 to
10,604).

2.2 Tests and model
-------------------

The testbench's ingest observer checks tready low in each cycle that
reads the next number and high in each cycle that takes a drained beat.
Three cases joined test=realign, which the released run test=errors
(seed 1) also carries, each from a fresh reset:

==========================  ================================================
Case                        Faults
==========================  ================================================
rst_n late (A)              windows 1 to 3 without tlast on s_bin1, one user
                            and three users; rst_n at edge t + 336
rst_n early (B)             the same, one user; rst_n at edge t + 276
rst_n in a pause (B2)       windows 1 and 2 without tlast on s_bin1; s_bin1's
                            source idle for 60 cycles, rst_n during the idle
==========================  ================================================

The expectations that the rule changes were set anew, each as strict as
before: the error cases without tlast on bin 127 or with an idle tail now
keep the next window, the case of two missing tlasts loses windows 2 and 3
with two errors, and the case of nine missing tlasts loses those nine with
nine errors. On the new RTL every run of ``make bench`` (15),
``make bench-tracker`` (15) and ``make revision-bench REVISION=B`` (13)
passed. On the RTL of release 1.4 the bench stops at the observer's first
checks:

.. code-block:: text

   BENCH FAIL cycle 416: s_bin1_tready 1 in the cycle that reads the window number
   BENCH FAIL cycle 417: bin tready 0010 rose in HOLD before all four streams presented a beat

The reset cases' own checks were run on that RTL with a copy of the bench
that keeps the old observer and runs only them, and failed:

.. code-block:: text

   note cycle 638: three missing tlasts, rst_n late, one user: s_bin1 took bin 82 of window 4 last before the gates closed
   BENCH FAIL cycle 4113: three missing tlasts, rst_n late, one user: window 1 taken, expected window 5 as sent: user 9 number 3, sent user 9 number 1, slices from the windows sent 3 7 3 3
   BENCH FAIL cycle 12676: three missing tlasts, rst_n early: 6 window errors, expected 1
   BENCH FAIL cycle 16910: two missing tlasts, rst_n in a pause: 0 windows complete, expected 5

The reference model's ingest follows the rule and has a clk reset. New
model tests reset it after every 11th or 13th beat of a recovery from
three missing tlasts, and during a source pause after two, and fail on
the rule of release 1.4 (99 model tests pass).

2.3 Port traces
---------------

``make trace-compare TRACE_BASE=cb6d211`` compared the 15 bench runs
against release 1.4's RTL and bench. Eleven runs are equal at every port.
errors (both seeds) and realign differ, since their cases and expectations
changed. regs differs too: its one error (an idle beat on s_bin2, every
tlast in place) now drains at half rate. Read as sequences of values, its
ports differ only in the four s_bin tready outputs; every other port
shows the same values, 160 ns later. Revision B's traces with MARGIN at 0 equal
the base's (``make trace-compare-rev_b``, 11 runs, 0 ports differ).

.. code-block:: text

   test=workload:	port_trace_diff: 54 ports, 38270 changes, 0 ports differ
   test=errors:	port_trace_diff: 54 ports, 158698 changes, 48 ports differ
   test=regs:	port_trace_diff: 54 ports, 22528 changes, 45 ports differ
   test=realign:	port_trace_diff: 54 ports, 113014 changes, 38 ports differ

3. Layout
=========

Only the top's RTL changed. The top was synthesized and laid out anew by
the same scripts in the working build folder (a new run, not an ECO), and
revision B's top took the new base top's DEF with revision B's tracker, by
the same merge. The partitions' layouts and revision B's tracker were
reused unchanged. The committed LEF and Liberty of the top were renewed
for both revisions: 246 pins on the east edge (m_chn and s_qry) lie
0.192 um further south. No ECO script or patch fell out of use. Every
level was then signed off at the release bars, one level at a time,
since the partitions' benches run the top's RTL and bench.

4. Results
==========

The verdicts at the release bars are given in the following table.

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

   PASS  clocks       24 of 24 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 1237 s
           note: survivor 12 (all): rtl/srs_gain_merge.sv:49: u_tracker.u_merge.mg_valid inverted as the condition of 'if (mg_valid) begin', in the logic of u_slice1.u_merge.smooth_q
           note: survivor 25 (all): rtl/srs_merge_engine.sv:328: u_tracker.u_merge.issue_now inverted as the condition of 'if (issue_now) begin', in the logic of u_tracker.u_merge.mg_smooth
   SIGNOFF PASS edinal_srs: 31 passed; not applicable: frozen, antenna, faults

Revision B's tracker was first signed off into the command's default
folder, and revision B's top then failed its power, ir, levels, goals and
record checks (``macro.report: there is no file
build/eco_so/tracker_rev_b/report.json``), since its configuration reads
the tracker's whole run from there. Both were run again as ``make
release`` runs them, with ``--out build/eco_so/...``, and passed. Revision
B's top drew 92.86 mW; the layers that differ between the two tops' GDS
are M2 to M5 and V1 to V4 (``make layer-diff-tops``, 46 layers compared).

The top's figures before and after are given in the following table (run
24's release run and this run; timing at SS, hold at FF).

========================  ============  ============
Figure                    Run 24        Run 25
========================  ============  ============
synthesized cells         10,594        10,604
cell area                 3,485.7 um2   3,533.9 um2
setup, func_1100          +26.1 ps      +15.8 ps
setup, func               +117.1 ps     +106.8 ps
hold                      +7.6 ps       +10.0 ps
hold cells                707           803
wire length               318,193 um    328,032 um
power of the block        92.79 mW      92.84 mW
top's own power           5.27 mW       5.32 mW
static drop               1.40%         1.40%
port registers, SS        22.5 ps       31.9 ps
========================  ============  ============

The power of the block at 1.0 GHz, from the project's own run, is 86.56 mW, 4.90 mW of it the top's own cells
(``make power-own POWER_MODE=func``). The routed top is drawn in
runs/images/edinal_srs_final.png.

The project's own checks ran on the same layouts. Flat timing found no
violation in func, func_1100 and shift, and the SLVT share, the scan shift,
the control outputs after reset, the launch threshold, the views' corners
and the floorplan check passed. The clock check failed:

.. code-block:: text

   CLOCK clk      slow  30033 sinks  insertion   547.6 ps  earliest   456.5 ps  window   50.1 ps
   LEVEL clk      slow top         4778 sinks    456.5 to   506.7 ps  spread   50.1 ps
   PORTS clk      slow    833 registers, 227 gated  mean   474.8 ps  largest offset   31.9 ps at u_out_buffer.m_tdata[31]$_DFFE_PP_/CLK, behind clockgate$_12
   VIOLATION clk slow port register offset 31.9 ps at u_out_buffer.m_tdata[31]$_DFFE_PP_/CLK, over 30 ps
   PORTS clk      fast    833 registers, 227 gated  mean   265.4 ps  largest offset   22.3 ps at u_slice3/u_macs.res_data[135]$_DFFE_PP_/CLK, behind u_slice3/clockgate$_15
   SLACK func_1100 slow setup wns     10.8 ps  tns        0.0 ps  failing 0  s_bin1_tuser[6] -> u_ingest.ready_q[1]$_SDFF_PP1_/D
   SLACK func_1100 fast hold  wns     10.1 ps  tns        0.0 ps  failing 0  u_out_buffer.entry[771]$_DFFE_PP_/QN -> u_out_buffer.entry[1812]$_DFFE_PP_/SI
   CROSSING func_1100 axil_clk against clk at the pins: 20.1 ps early, 16.7 ps late

clockgate$_12 sits at x = 149.6 um and drives a BUFx10 at x = 117.7 um,
which clocks twelve m_tdata registers between x = 110.8 and 126.4 um, so
the gate's output crosses 32 um at SS. The sign-off command's port-register
bar for ASAP7 (5% of the period) passed; the specification's 30 ps did not.
The miss stands in signoff/pending, and release 1.5 is not signed off.
The fix is an ECO of the routed top that moves clockgate$_12 beside its
registers or upsizes it, followed by sign-off of both tops again.

5. Not run, and weaknesses
==========================

``make release`` on a clean checkout was not run: the layouts were built in
the working build folder and each level signed off there. CI (``.ci/run``)
passed with HOME unset on a clean clone of commit 8de3277 in 1,624 s on an
idle machine, over its aim of 20 minutes; the tracker's function step took
1,621 s. The ECO of the clock gate was not made. The half-rate
drain changed the timing of test=regs, which has neither case; a full-rate
rule that would have kept it was found in the abstract model only. The
case of nine missing tlasts no longer saturates the drained count, and no
case reaches the saturation now. Cases A and B both reset in RUN on the
new RTL. On the old RTL the real bench stops before the reset cases, whose
checks were seen to fail only with a copy of the bench that keeps the old
observer. The three-user variants of cases B and B2 were left out to keep
the errors run within its cycle limit (33,470 of 40,000 cycles). The
top's DRC read 144 of 720 windows.
