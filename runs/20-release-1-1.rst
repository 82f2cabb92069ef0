.. ===========================================================================
.. 20-release-1-1.rst    release 1.1 from a clean checkout
.. ===========================================================================

======================================
Run 20: Release 1.1 from a Clean Clone
======================================

1. Cause
========

Run 19 closed the gated layouts level by level. This run rebuilt every
layout of both revisions on a fresh clone with an empty build folder, ran
the sign-off command on each level at the release bars, and took the
figures of release 1.1.

2. What Was Run
===============

A clone of commit 4db8f8f ran ``make signoff`` with ``--release --record``
in one step. The sign-off command refuses that pair (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``), so every sign-off step stopped at once, while the layouts of every
level and the project's own checks ran through. The layouts of that run
are equal byte for byte to those of the working build (final DEF MD5
prefixes: slice 1edb3d36, tracker 9ab046dc, revision B tracker cf0afa41).

The record was then written by partial runs of their own (``--only
bench,size,placement,routing,power,slack,constrained,exceptions
--record``), and each level was signed off in a whole run at the release
bars, one at a time. The top was laid out once more after the fixes of
run 19, sections 4.7 and 4.8 (commit cf66f51), on the same clone; its
final DEF equals that of the working build (MD5 prefix 11a2d347).

The verdicts are given in the following table.

===================  ======================  ==================================
Level                Verdict (--release)     Open or failed
===================  ======================  ==================================
srs_slice            SIGNOFF PASS            none
srs_tracker          SIGNOFF PASS            none
edinal_srs           SIGNOFF FAIL (30 pass)  routing: one M5 spacing marker
srs_tracker_rev_b    SIGNOFF PASS            none
edinal_srs_rev_b     not run whole           routing, as the base's
===================  ======================  ==================================

Excerpts of the partitions' runs:

.. code-block:: text

   signoff run signoff/srs_slice.toml --release
   PASS  mutants      2 of 2 items passed, 638 s
   PASS  power        3 of 3 items passed, 664 s
   PASS  ir           2 of 2 items passed, 702 s
   figures: ... power_mw=18.946 period_ns=1 setup_slack_ns=0.022961 hold_slack_ns=0.003026
   SIGNOFF PASS srs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/srs_tracker.toml --release
   SIGNOFF PASS srs_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/srs_tracker_rev_b.toml --out build/eco_so/tracker_rev_b --release
   figures: ... power_mw=4.9891 period_ns=1 setup_slack_ns=0.04...
   SIGNOFF PASS srs_tracker_rev_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The pictures in runs/images are of these layouts: every level placed and
routed, the top's redrawn after its last layout, and the revision B
tracker's.

Excerpts of the top's run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 127 s
   FAIL  routing      5 of 6 items passed, 613 s
           fail rules/Metal_Spacing/M5: 1 ... VDD and net10919 at 33.888 147.947 um
   PASS  power        4 of 4 items passed, 671 s
           note: each srs_slice counts with the 18.95 mW of its own run
           note: each srs_tracker counts with the 4.958 mW of its own run
   PASS  ir           2 of 2 items passed, 774 s
   PASS  lvs          7 of 7 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 2043 s
   SIGNOFF FAIL edinal_srs (not signed off): 30 passed; failed: routing; not applicable: frozen, antenna, faults

The routing item is open in signoff/pending, and the release bars fail
an open item.

3. Figures
==========

The main figures of release 1.1 against release 1.0 are given in the
following table.

==============================  ======================  ======================
Figure                          Release 1.0             Release 1.1
==============================  ======================  ======================
block power, TT, workload       139.2 mW                85.5 mW
slice power                     30.28 mW                18.95 mW
  of which SRAMs                16.15 mW                8.30 mW
  of which registers            8.03 mW                 5.15 mW
tracker power                   8.41 mW                 4.96 mW
setup at SS, slice / tracker    +2.7 / +11.9 ps         +23.0 / +28.1 ps
setup at SS, top                +98.6 ps                +35.6 ps
hold, slice / tracker / top     +8.9 / +6.9 / +3.3      +3.0 / +9.8 / +8.1
list update, tracker            272.9 ps                306.3 ps
list update, revision B         232.3 ps                241.1 ps
synthesized cells, block        117,582                 99,996
clock gates                     0                       1,563
utilization, slice / tracker    51.8% / 51.8%           51.6% / 52.2%
die, slice / tracker / top      11,420 / 5,613 /        10,934 / 5,483 /
                                69,572 um2              67,520 um2
clock window, latest sink       47.1 ps, 481.7 ps       44.6 ps, 541.9 ps
port registers, largest offset  18.5 ps                 26.8 ps (SS)
hold buffers, top               389                     1,082
drop, slice / tracker / top     0.74 / 0.25 /           0.28 / 0.20 /
                                1.90% VDD               1.28% VDD
SLVT share, block               5.3%                    5.1%
mutants, slice / tracker / top  29/16, 27/17, 28/20     29/16, 27/17, 28/20
revision B ECO cells            224                     152 (sign-off)
==============================  ======================  ======================

The clock gates add a median of 61 ps of insertion each, gate and leaf
tree, and clock a median of 11 registers in the slices and 12 in the
tracker and the top (``make gate-report``). The threshold swaps after
routing moved 977 of the slice's cells, 314 of the tracker's and 1,334 of
the top's to RVT. The clone's own checks passed: flat timing in both
modes, the scan shift through all 29,776 flops (17,085 behind gates, every
gate's test enable on scan_en), the reset check, the SLVT share, the views'
corners and the floorplan check; its clock window ran on the top before
the fixes of run 19, section 4.8, and the working build's run on the
final top gave no violation.

4. Open and Unchecked
=====================

* The top's routing marker and its 1,082 hold buffers stand in
  signoff/pending with their causes.
* Revision B's top was not signed off whole in this run, for lack of time;
  its record rows are still release 1.0's. Its tracker's figures are those
  of section 2.
* The first whole run of revision B's tracker failed only on its record
  (eco_cells 152 against 224), which the partial record runs had not
  written; the figure was recorded by a run of the frozen and goals
  checks.
* CI (``.ci/run`` with HOME unset) passed on a clean clone of commit
  7ad71c7 in 2,022 s of steps, over the 20 minutes that CI aims at; the
  function checks (927 s) and the early checks (618 s) take most of it,
  and it ran beside the top's sign-off run.
