.. ===========================================================================
.. 24-ingest-realign.rst    ingest realignment by drained beats, release 1.4
.. ===========================================================================

====================================================================
Run 24: Ingest Realignment by Drained Beats (Release 1.4)
====================================================================

1. Cause
========

The ingest realigned the bin streams after an error by comparing only the
four 2-bit window numbers of the beats held in HOLD, taking the largest as
the latest, with 0 counted as 4 when 3 was present. A skew of two windows
could not be told from its opposite. Two missing tlasts on s_bin1 left
stream 1 two windows ahead, the compare saw 3, 1, 3, 3 and moved stream 1
two windows further, so RUN resumed with stream 1 four windows ahead,
hidden by equal numbers. With one user every later window was counted
complete with slice 1's bins from the window four later; with three users
in turn every later window ended in E2. One wrong number on the compared
bin 0 (3 where the others carried 1) did the same from aligned streams.

The port assertion tracker_merge_overlap also fired on a bubble between
bins 126 and 127. The ingest registers the tag's last-bin flag from the
check index in every cycle, so tag_last was high one cycle before the tag
of bin 127 with tag_valid low, and the assertion read tag_last alone. The
tracker reads it only with tag_valid, so the RTL was right; the locked
assertion file now reads it with tag_valid and was copied unchanged.

2. Changes
==========

2.1 Realignment rule
--------------------

Each stream counts the beats that it takes from the edge that took the
errored beats on, that beat included, in 10 bits that saturate. At the
compare, each stream's offset from stream 0 is the difference of drained
beats rounded to whole windows, moved by one window where the window
numbers differ from that by one; a difference of two is left to the
beats. Streams behind the largest offset drain one more window, and equal
offsets restart RUN whatever the numbers, so a wrong number is an E2 like
any other. The rule and its limits are in section 2.1 of the
specification. The compare and the tready edges stay in the same cycles,
so every earlier bench run's port trace is unchanged
(``make trace-compare``, 13 runs, 0 ports differ). The reference model's
ingest follows the same rule (96 model tests; the case tests fail on the
previous model).

The counts are taken a cycle late from the registered transfers, and the
offsets are computed from registers, so the new logic lies off the port
paths into the ready and drain registers; the top's worst setup in
func_1100 moved from +15.7 to +26.1 ps. The top gained 498 synthesized
cells (10,096 to 10,594) and 4 clock gates.

2.2 Tests
---------

The sign-off bench allows twelve runs, and the released designs list
twelve, so the new cases ride in two released runs, each after the run's
own content and from a fresh reset: ``test=errors`` (seed 1) carries the
skew cases and ``test=back_to_back`` (seed 1) the bubble. Both also run
alone in ``make bench`` (``test=realign``, ``test=bubble``).

======================  ======================================  ==========
Part                    Fault                                   Clean
                                                                windows
======================  ======================================  ==========
two missing tlasts      s_bin1 without tlast on bin 127 twice,  16
                        one user, then three users in turn
wrong window number     s_bin3's compared bin 0 carries 3       16
one window ahead        s_bin3 leaves out a window              8
one window behind       s_bin3 sends a window twice             8
saturated count         nine missing tlasts on s_bin3           8
bubble                  1 to 3 idle cycles before bin 127       5 windows
======================  ======================================  ==========

Each clean window must be taken as sent, bin by bin, with exact window
and error counts. On the previous ingest RTL the errors run fails (0 of
16 clean windows taken, slice 1 four windows ahead); with the previous
assertion file back_to_back fails (tracker_merge_overlap). Up to the
appended parts, both runs' port traces equal those of the previous
commit.

3. Layout
=========

Only the top's RTL changed, so the partitions and revision B's tracker
were built again from unchanged inputs, and the top of both revisions was
laid out anew by the same scripts (a new run of the top, not an ECO).
Revision B's tracker is still made by the ECO scripts in eco/ from the
base's spares, and its top by the same merge, so no ECO script or patch
fell out of use.

The release commit, 2999444, was cloned into an empty folder with an
empty build folder, and ``make release`` built every level to GDS, signed
off each level at the release bars one at a time, and ran the project's
own checks. The figures of the new top had first been recorded in
runs/signoff.csv by partial runs on a layout built the same way in the
working build folder, and its committed LEF and Liberty of both
revisions renewed, since the sign-off command compares both.

4. Results
==========

The verdicts at the release bars are given in the following table. The
partitions and revision B's tracker gave the figures of run 23 to the
last digit; the tracker, built in run 23 before the routed slew step, is
unchanged by that step.

==================  ==============================================  =========
Level               Verdict at the release bars                     Checks
==================  ==============================================  =========
srs_slice           SIGNOFF PASS                                    28
srs_tracker         SIGNOFF PASS                                    28
edinal_srs          SIGNOFF PASS, DRC and LVS included              30
srs_tracker_rev_b   SIGNOFF PASS, frozen with base layers kept      29
edinal_srs_rev_b    SIGNOFF PASS, DRC and LVS included              30
==================  ==============================================  =========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1701 s
           note: survivor 2 (all): rtl/srs_ingest.sv:140: u_ingest.window_q[7] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 2)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edinal_srs: 30 passed; not applicable: lock, frozen, antenna, faults
   figures: ... cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 352 ... eco_cells 0
   SIGNOFF PASS srs_tracker_rev_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS edinal_srs_rev_b: 30 passed; not applicable: lock, frozen, antenna, faults

The top's figures before and after the repair are given in the following
table (run 23, and run 24's release run; timing at SS, hold at FF).

========================  ============  ============
Figure                    Run 23        Run 24
========================  ============  ============
synthesized cells         10,096        10,594
clock gates               374           378
cell area                 3,471.8 um2   3,485.7 um2
setup, func_1100          +15.7 ps      +26.1 ps
setup, func               +106.7 ps     +117.1 ps
hold                      +8.1 ps       +7.6 ps
hold cells                733           707
wire length               325,164 um    318,193 um
power of the block        92.71 mW      92.79 mW
top's own power           5.18 mW       5.27 mW
static drop               1.40%         1.40%
========================  ============  ============

Revision B's top drew 92.81 mW. The layers that differ between the two
tops' GDS are M2 to M5 and V1 to V4, as in run 23
(``make layer-diff-tops``, 46 layers compared). The power of the block at
1.0 GHz, from the project's own run on the release layouts, is 86.52 mW,
4.85 mW of it the top's own cells (``make power-own POWER_MODE=func``).
The top's 707 hold cells hold 684 delay cells; 333 of them sit between the
bin ports and the slices (``make hold-classes-edinal_srs
HOLD_STAGE=6_final``).

The routed top is drawn in runs/images/edinal_srs_final.png.

The top's mutant check left three survivors. Survivor 2, the high bit of
stream 3's registered window number stuck at 0, changed no decision of
the cases in the release's bench. Three cases were added after the
release (commit b576a71): s_bin3 one window ahead, one window behind, and
nine missing tlasts on s_bin3. With the bit stuck, errors fails, and a
partial run of the sign-off command on the working build (``--only
lock,design,bench,mutants``) no longer lists it. Survivors 12 and 25 turn
the slices' and the tracker's sampling of SMOOTH into a sampling on every
other cycle. Both were traced at the top's ports in all sixteen bench
runs with 0 ports differing, since the value that each register copies
does not change between its sampling cycle and its use; a case that
writes SMOOTH during a merge
was written and run, and caught neither. Survivor 25 is caught inside the
tracker by the port assertion tracker_merge_held in ``make bench``, which
the top's sign-off bench leaves out. The case was not kept.

The project's own checks ran in the same release run on the same
layouts, and passed. Flat timing of the whole block found no violation in
func, func_1100 and shift; the list update's loop is unchanged, since the
tracker is.

.. code-block:: text

   SLACK func_1100 slow setup wns     19.0 ps  tns        0.0 ps  failing 0  m_chn_tready -> clockgate$_1/ENA
   SLACK func_1100 fast hold  wns      9.7 ps  tns        0.0 ps  failing 0  u_gather.last_q$_DFFE_PP_/QN -> spare_g8_ff_a/SI
   LIST func_1100 slow  loop  594.2 ps  slack   55.8 ps to the bound of 650 ps,  314.8 ps to the period of 909 ps
   CLOCK clk      slow  30017 sinks  insertion   531.5 ps  earliest   448.0 ps  window   45.1 ps
   PORTS clk      slow    817 registers, 227 gated  mean   468.6 ps  largest offset   22.5 ps
   block                   135627    8071    6656  120900    6.0%        17         0
   LIST func_1100 slow  loop  599.2 ps  slack   50.8 ps to the bound of 650 ps,  309.8 ps to the period of 909 ps

The paths between clk and axil_clk were then timed flat on the release
layouts by the flat timing script of commit c90fa08, which gained
a report of them (``make flat-timing-func flat-timing-func_1100``). Their
worst hold at FF, 22.2 ps from axil_clk to clk and 26.2 ps from clk to
axil_clk, bounds the offset of axil_clk against clk at the pins, the same
in both grades; setup leaves 186.3 ps or more. The integration notes give
it in section 3.

.. code-block:: text

   CROSSING func_1100 fast hold  clk       -> axil_clk      26.2 ps  u_reg_bank.ack_rdata[21]$_DFFE_PP_/QN -> u_axil_slave.s_axil_rdata[21]$_DFFE_PP_/D
   CROSSING func_1100 fast hold  axil_clk  -> clk           22.2 ps  u_axil_slave.req_toggle$_SDFFE_PP0P_/QN -> u_reg_bank.req_seen$_SDFF_PP0_/D
   CROSSING func_1100 axil_clk against clk at the pins: 22.2 ps early, 26.2 ps late

CI (``.ci/run``) passed with HOME unset on a clean clone of commit
b576a71 in 2,606 s, beside the release run and other simulations, and on
a clean clone of commit 368ea2d in 1,473 s on an idle machine, over its
aim of 20 minutes. The longest step is the tracker's function step
(1,473 s), whose mutants repeat the errors run, now 26,730 cycles.

5. Not run, and weaknesses
==========================

The new rule does not recover streams that are two windows apart in a
way the drained beats do not show, such as sources started two windows
apart: every window then ends in E2 until the sources realign or the
block is reset. The old rule recovered that skew when its guess was right
and left a hidden skew of four windows when it was not. The ahead and
behind cases pass on the old rule too; the other skew cases tell the
rules apart. The reference model showed that more than the stated 63
missing beats and 1,023 drained beats can still recover, so those limits
are sufficient, not exact. The top's survivors 12 and 25 stay (section
4). The ingest's new cases run in seed 1 of errors and back_to_back only.
Partial runs of the sign-off command on the working build, not the
release run, showed survivor 2 caught after b576a71; the release commit's
bench does not hold those cases. The 246 m_chn pins of the top moved
0.96 um north against run 23's views, and no pin constraint holds them.
The port traces of errors and back_to_back were compared with the
previous commit only up to the appended parts, and the traces of
revision B were compared with MARGIN at 0 (``make trace-compare-rev_b``,
0 ports differ). The top's DRC read 144 of 720 windows. CI took 1,473 s
on an idle machine, over its aim of 20 minutes.
