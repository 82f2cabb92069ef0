.. ===========================================================================
.. 17-release-repeat.rst    make release again, views by corner
.. ===========================================================================

==========================================
Run 17: Release Repeated, Views by Corner
==========================================

1. Cause
========

The flow's notes on timing views now warn that a partition's view written
with several corners loaded carries the slow clock-to-output into its fast
copy, which hides hold misses at the level above. The views of every level
are written one corner a session since run 14, from constraints without
driving cells, but no check held them to that. The release of run 16 was
also made on another machine, so ``make release`` ran again, on a fresh
clone of commit 505c52f (the release commit 667b58a with documents and one
self-test changed) and an empty build folder.

2. View Corner Check
====================

``make check-view-corners`` (commit 32c90e9) reads the SS, TT and FF
Liberty views of each level and fails when a clock-to-output or clock-tree
arc is missing in a corner, does not fall from SS to TT to FF, or has an FF
delay above 0.8 of its SS delay. The kit's cells are about twice as fast at
FF, so a view with the slow arcs stands near 1.0. Its bad case, a fast view
that is the slow one renamed, fails with all 1,076 arcs out of order
(``make selftest-view-corners``, in CI beside the check of the committed
top views). The views of run 17 are given in the following table.

===================  ==========  ===============  ===============
View set             Arcs        FF/SS, median    FF/SS, highest
===================  ==========  ===============  ===============
srs_slice            1,584       0.550            0.582
srs_tracker          1,096       0.532            0.564
edinal_srs           1,076       0.534            0.578
srs_tracker_rev_b    1,096       0.554            0.582
edinal_srs_rev_b     1,076       0.534            0.581
===================  ==========  ===============  ===============

The top's rebuilt views of both revisions equal the committed ones in
handoff/ byte for byte below their first line.

3. Release Repeated
===================

Every final DEF equals run 16's byte for byte (MD5 prefixes: top 3c2ff747,
slice 10bc7059, tracker bf4fc2b3, revision B tracker 710964f1), so no
level's layout changed and the pictures of run 15 stand
(runs/images/edinal_srs_final.png and the partitions' beside it). The GDS
files differ from run 16's as files, since the stream writer stamps each
with its time of writing. scripts/gds_digest.py now gives an MD5 with those
dates cleared, and ``make handoff`` writes it beside each level's
SHA256SUMS (commit e97a13e). Run 16's files were no longer at hand, so the
two runs' GDS were not compared by it. A second stream of the slice's GDS
from the same database gave a new file MD5 and the same digest. The file
checksums and digests of run 17 are given in the following table.

==================  ================================  ================================
GDS                 File MD5                          Digest, dates cleared
==================  ================================  ================================
srs_slice           51f84baefb2371ea01b0e85f24ef73fa  7b98be904ddbe730fbf7c6f75e78835f
srs_tracker         6363c19f059ee4de22dde9af8761ca4c  d90b639eb0b252db47b49df5b5264e21
edinal_srs          1a99ef4f0df114cc2a53222aeb24ffc3  f72a8683d5c26001e8cdeea4c87056c4
srs_tracker_rev_b   37e12e319630c3fa65d4a3fa18f02b5e  d3dfbac7bdb64ca07a887b8647c4d5e4
edinal_srs_rev_b    06f5d471556fe6ab091580ab8f49241b  4b38da0ef64b724b9c0ac8d8650cd19b
==================  ================================  ================================

The verdicts, each at the release bars, are given in the following table.

===================  ===============  ==========================================
Level                Verdict          Mutants (all, control)
===================  ===============  ==========================================
srs_slice            SIGNOFF PASS     29 of 30, 16 of 20
srs_tracker          SIGNOFF PASS     27 of 30, 17 of 20
edinal_srs           SIGNOFF PASS     28 of 30, 20 of 20
srs_tracker_rev_b    SIGNOFF PASS     26 of 30, 17 of 20
edinal_srs_rev_b     SIGNOFF PASS     28 of 30, 20 of 20
===================  ===============  ==========================================

Excerpts of the top's run:

.. code-block:: text

   signoff run signoff/edinal_srs.toml --release
   PASS  ir           2 of 2 items passed, 718 s
   PASS  lvs          7 of 7 items passed, 1152 s
   PASS  drc          3 of 3 items passed, 2275 s
           note: the deck ran on 148 of the die's 740 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=139.18 period_ns=1 setup_slack_ns=0.098579 hold_slack_ns=0.003312
   SIGNOFF PASS edinal_srs: 31 passed; not applicable: frozen, antenna, faults

Each level's record check passed, so every figure lies within its
tolerance of runs/signoff.csv, which is unchanged.
CI (``.ci/run`` with HOME unset) passed on a fresh clone of commit
427f434, which adds the view corner check, in 1,740 s of steps, and again
on e7665c5 with HOME an empty folder, in 1,815 s. Both are over the 20
minutes that CI aims at, against 1,071 to 1,316 s in run 16 on another
machine; the function checks (889 s) and the early checks (519 s) take
most of it, and the new checks take under a minute.

The project's own checks that ``make release`` ends with passed, as did the
floorplan check, with its three bad cases failing, and the list-update
slack. The view corner check is newer than the commit that ran, so it was
run by itself on the same build folder, as were the two revision B sets.
The figures are given in the following table.

==================================  ===============
Own check                           Base, run 17
==================================  ===============
flat timing, func and shift         0 violations
list update, flat, SS               284.2 ps
list update, tracker alone, SS      272.9 ps
clock window, SS                    47.1 ps
latest sink, SS                     481.7 ps
tracker's sinks, spread at SS       25.0 ps
port registers, largest offset      18.5 ps
SLVT share of the block             5.3%
scan shift                          2, 2 and 12 chains
reset check                         pass
view corners (section 2)            5 sets, 0 faults
==================================  ===============

A second draw of the top's DRC windows (``signoff run
signoff/edinal_srs.toml --only drc --seed 2``) passed on another 148 of the
740 windows, 3,990 s. The two draws may overlap, and together they still
leave windows unread.

4. Open and Unchecked
=====================

Nothing is open: signoff/pending is empty. The own checks on revision B's
layouts beyond its views were not run again; its DEFs equal run 16's, whose
figures stand. The weaknesses listed in run 16 stand as they were: the
tracker's survivors 5, 8 and 22 (revision B: 6, 8, 21 and 29), which no
bench run shows at the tracker's pins, the generated shell of the tracker's
bench, the top's hold slack of +3.3 ps at FF, the sampled DRC windows and
the top's IR reading, which counts the slices' rails to their centre column
as well.
