.. ===========================================================================
.. 21-top-closure.rst    the top's routing marker and hold buffers, release 1.1
.. ===========================================================================

=====================================================
Run 21: The Top's Last Items and the Release of 1.1
=====================================================

1. Cause
========

Run 20 signed off the slice, the tracker and revision B's tracker at the
release bars, and left three items of the top open in signoff/pending:

* one M5 spacing marker at 33.888, 147.947 um, where the top's own M5 VDD
  strap in the channel below the tracker ended 0.2 um short of the
  tracker's edge, 0.05 um beside the tracker's M5 pin pp_in0[15], so that
  the top's wire into that pin could not keep the M5 spacing;
* 1,082 hold buffers in the top against the 1,000 of release 1.0's
  target;
* revision B's top, not run whole.

The sign-off command's closing guide (``signoff help closing``) was
corrected after version 1.2 and was read again before this run. Its new
item on timing views, one corner a session and from constraints without
set_driving_cell, already holds in flow/scripts/write_views.tcl (one
session for each of the slow, typical and fast views, from a copy of the
final SDC without driving cells). No pending row begins with 'tool:', so
none was tried again.

2. Changes
==========

2.1 M5 straps short of the partitions' pins
-------------------------------------------

The partitions' signal pins on their top and bottom edges are M5, the
layer of the top's channel straps. pdn_top.tcl now puts an M5 obstruction
outside each such pin, 1.0 um deep and 0.1 um wider than the pin on each
side (PDN_PIN_KEEPOUT and PDN_PIN_KEEPOUT_SIDE), before the grid is made,
so that the grid generator stops each strap short of it; the 2,616
obstructions are removed once the grid stands (supply_pins_top.tcl), and
the router reaches the pins through them. The VDD strap of the marker
now ends at 146.633 um and its VSS neighbour at 146.903 um, 1.5 and
1.2 um short of the tracker's edge at 148.128 um.

The router's own DRC report of the top is empty, and the sign-off
command's routing check found nothing under the pending row, which it
then asked to remove:

.. code-block:: text

   fail pending/rules/Metal_Spacing/M5: nothing fails under the pending row
        edinal_srs:routing:rules/Metal_Spacing/M5: remove the row

The row was removed, and with it revision B's copy, whose top keeps the
base's layout.

2.2 Delay cells for hold
------------------------

Of the 1,082 hold buffers of run 20, 404 chains ended at the slices' bin
inputs, and a chain held 2.3 buffers on average: the repair had only
BUFx2 and BUFx4, about 13 ps each at FF, since the platform bars every
*xp* cell and with them the kit's delay cells HB1xp67 to HB4xp67 (12 to
34 ps at FF, from the kit's Liberty at the smallest load).

The hold repair hook now runs a repair of both kinds as setup repair with
the platform's cells, and then hold repair with the cells named in
HOLD_REPAIR_CELLS (the four delay cells) free as well, barred again
afterwards; setup repair never takes one. The partitions name no cells
and are unchanged. The top's tree stage then inserted 708 hold buffers
(12 in setup repair, 696 in hold repair, for 668 ends under the 10 ps
margin), and global routing 43 more:

.. code-block:: text

   make hold-classes-edinal_srs HOLD_STAGE=6_final
   HOLD buffers 751
   HOLD cells BUFx2_ASAP7_75t_R               13
   HOLD cells BUFx4_ASAP7_75t_R                6
   HOLD cells HB1xp67_ASAP7_75t_R            353
   HOLD cells HB2xp67_ASAP7_75t_R            210
   HOLD cells HB3xp67_ASAP7_75t_R            158
   HOLD cells HB4xp67_ASAP7_75t_R             11

491 chains remain, 446 of them ending at the slices' bin inputs: nearly
every bin input takes one cell, the least that a miss of each allows.
The layout still holds the bin inputs 6 ps beyond their minimum delay
(LAYOUT_BIN_HOLD), and the early clock gates keep their delay buffers.
The pending row on the count was removed.

3. What Was Run
===============

The top was laid out again in the working build from commit 08025fa, and
checked there by ``signoff run --only routing,slack,electrical`` (routing
failed only on the stale pending row, section 2.1; slack and electrical
passed), ``make check-clock-tree`` and ``make check-slvt``.

The clean clone of run 20, whose partition layouts and release runs are
those of run 20, was brought to commit 08025fa. The partitions' inputs
did not change between the two commits, so ``make layouts`` rebuilt only
the top, and ``make eco-edinal_srs`` revision B's top. The top's final DEF
equals that of the working build (MD5 prefix b0cc6ed2), and its views
equal the committed hand-off views of both revisions. The record was
written by a partial run (``--only bench,size,placement,routing,power,
slack,constrained,exceptions,levels --record``) for each top, and each
top was then signed off whole at the release bars, one at a time.

The verdicts are given in the following table; the partitions' are those
of run 20, whose layouts this run did not change.

===================  ========================  =========
Level                Verdict (--release)       Run
===================  ========================  =========
srs_slice            SIGNOFF PASS, 29 checks   run 20
srs_tracker          SIGNOFF PASS, 29 checks   run 20
edinal_srs           SIGNOFF PASS, 31 checks   this run
srs_tracker_rev_b    SIGNOFF PASS, 30 checks   run 20
edinal_srs_rev_b     SIGNOFF PASS, 31 checks   this run
===================  ========================  =========

Excerpts of the top's run:

.. code-block:: text

   signoff run signoff/edinal_srs.toml --release
   PASS  routing      6 of 6 items passed, 431 s
   PASS  power        4 of 4 items passed, 439 s
           note: each srs_slice counts with the 18.95 mW of its own run
           note: each srs_tracker counts with the 4.958 mW of its own run
   PASS  clocks       16 of 16 items passed, 705 s
   PASS  mutants      2 of 2 items passed, 800 s
   PASS  ir           2 of 2 items passed, 811 s
   PASS  lvs          7 of 7 items passed, 1215 s
   PASS  drc          3 of 3 items passed, 2054 s
           note: the deck ran on 144 of the die's 720 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=85.474 period_ns=1 setup_slack_ns=0.030882 hold_slack_ns=0.007049 ...
   SIGNOFF PASS edinal_srs: 31 passed; not applicable: frozen, antenna, faults

Excerpt of revision B's top:

.. code-block:: text

   signoff run signoff/edinal_srs_rev_b.toml --out build/eco_so/edinal_srs_rev_b --release
   figures: ... power_mw=85.505 period_ns=1 setup_slack_ns=0.030882 hold_slack_ns=0.007049 ...
   SIGNOFF PASS edinal_srs_rev_b: 31 passed; not applicable: frozen, antenna, faults

The pictures runs/images/edinal_srs_place.png and edinal_srs_final.png are
of this run's top.

The whole flow was then repeated from a second clean clone, of commit
bd04602 with an empty build folder, by ``make signoff`` in one step
(whole sign-off runs, without ``--release``, each comparing its figures
with the record). Its final DEFs equal those above (MD5 prefixes: slice
1edb3d36, tracker 9ab046dc, top b0cc6ed2), and every level passed:

.. code-block:: text

   SIGNOFF PASS srs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS srs_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS edinal_srs: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS srs_tracker_rev_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS edinal_srs_rev_b: 31 passed; not applicable: frozen, antenna, faults

The project's own checks that end ``make signoff`` (flat timing in both
modes, clock tree, SLVT share, reset, scan, view corners, floorplan and
list-update slack) were still in flat timing when this record was written,
and their result is not known here; on this layout only the clock-tree
and SLVT checks were run to the end (section 4).

4. Figures
==========

The top's figures against run 20 are given in the following table; the
partitions' figures are those of run 20.

==============================  ======================  ======================
Figure                          Run 20                  Run 21
==============================  ======================  ======================
block power, TT, workload       85.52 mW                85.47 mW
block power, revision B         not run                 85.51 mW
setup at SS, top                +35.6 ps                +30.9 ps
hold at SS / FF, top            +8.1 ps (FF)            +21.9 / +7.0 ps
hold buffers, top               1,082                   751
router DRC markers, top         1                       0
sign-off DRC, top               0 judged markers        0 judged markers
cell area at the top            3,440.1 um2             3,432.7 um2
wire length at the top          317,397 um              318,211 um
clock window, latest sink       44.6 ps, 541.9 ps       45.6 ps, 545.6 ps
port registers, largest offset  26.8 / 28.1 ps          27.3 / 28.2 ps
drop, top                       1.28% VDD, 0.88% VSS    1.28% VDD, 0.88% VSS
SLVT share, top / block         0.1% / 5.1%             0.0% / 5.0%
mutants, top                    28 / 20                 28 / 20
==============================  ======================  ======================

The clock window and port registers are the project's script's (``make
check-clock-tree``, flat, SS and FF); the SLVT shares are ``make
check-slvt``'s, both on the working build's layouts, equal to the clone's.

5. Open and Unchecked
=====================

* CI (``.ci/run`` with HOME unset) passed on clean clones of commit
  08025fa in 1,896 s and of commit bd04602 in 2,098 s, over the 20
  minutes that CI aims at; the function checks (903 and 1,049 s) and the
  early checks (574 and 580 s) take most of it, and both ran beside
  sign-off runs.
* The sign-off command's DRC reads 144 of the top's 720 windows.
* The partitions were not laid out or signed off again in this run: their
  inputs are unchanged since run 20, whose clean clone holds their
  layouts and release runs.
* The top's project checks other than the clock tree and SLVT share (flat
  timing, scan, reset, view corners, floorplan, list-update slack) did not
  finish on this layout: the second clone's ``make signoff`` was still in
  them when the run ended.
* The weaknesses of run 20 stand: the tracker's SRAM gate test enable
  inverted survives the locked bench, and power rests on the SRAMs'
  typical views.
