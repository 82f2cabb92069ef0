.. ===========================================================================
.. 14-clean-rebuild.rst    make signoff from a clean checkout
.. ===========================================================================

=====================================
Run 14: Rebuild from a Clean Checkout
=====================================

1. First Run
============

``make signoff`` was started on a fresh clone of commit ce3701f with an
empty build folder. It rebuilt every level and ran the sign-off command on
each. Its verdicts are given in the following table.

===========  ===============  ===============================================
Level        Verdict          Failed or open
===========  ===============  ===============================================
srs_slice    SIGNOFF PASS     none (29 passed, record within 2%)
srs_tracker  SIGNOFF OPEN     mutants
edinal_srs   SIGNOFF FAIL     rebuilt, record; open: ir, levels
===========  ===============  ===============================================

The top's failures read as follows.

.. code-block:: text

   fail handoff/base/edinal_srs.lef: differs from build/edinal_srs/views/edinal_srs.lef
   fail handoff/base/edinal_srs_slow.lib: 1 entries differ (its groups)
   fail wire_length_um: 3.1811e+05, recorded as 3.2498e+05 (within 6.5e+03)

2. Cause
========

The placed partitions were equal to the signed-off ones, and the layouts
parted at the tree: the slice's hold repair after the tree added 985
buffers where the signed-off slice has 988. The partitions of runs 10 to 13
had been routed while every level's repair padded only failing ends after
the tree, and the committed configurations had kept that for the top
alone. With the hook given to the partitions again (commit 5cbb371), a
scratch rebuild of each partition gave its signed-off final DEF byte for
byte (slice 10bc7059, tracker bf4fc2b3). The recorded wire length of that
commit was still run 10's, on the sparser grid.

The first run was stopped during its own checks.

3. Second Run
=============

A fresh clone of commit 5cbb371 rebuilt every layout of both revisions
(``make layouts eco-srs_tracker eco-edinal_srs``) for a comparison with the
signed-off files. The results are given in the following table.

=================================  ==========  ==================================
File                               md5         Against the signed-off build
=================================  ==========  ==================================
srs_slice final.def                10bc7059    equal
srs_tracker final.def              bf4fc2b3    equal
edinal_srs synthesized netlist     5f966984    equal
edinal_srs final.def               31f43171    equal
srs_tracker_rev_b final.def        710964f1    equal
top views, both revisions          \-          equal, byte for byte (LEF, SS, TT
                                               and FF Liberty)
every GDS, both revisions          \-          equal in content (KLayout's
                                               LayoutDiff); the files differ
                                               only in their time stamps
=================================  ==========  ==================================

So make rebuilds the signed-off layouts of runs 10, 12 and 13 from the
committed files. The sign-off command was not run again on this rebuild,
since its inputs equal those of the recorded runs. The GDS checksums of the
signed-off build are given in the following table.

=========================  ==================================
GDS                        md5 of the signed-off file
=========================  ==================================
srs_slice                  9cb304af6a4268a21899b6d06717ac6c
srs_tracker                0ee66c3902aba13110ad7eb5a9ab280f
srs_tracker_rev_b          e7b51d6109313d7637dc7b9d0dcc11e8
edinal_srs                 be9ac284dece87dba74706bb4bb24ee7
edinal_srs_rev_b           9293547002f9967362a6e1a2db9ad6d1
=========================  ==================================

4. Sign-off on the Rebuild
==========================

The sign-off command then ran whole on the rebuild of commit 5cbb371: the
two partitions and the top side by side, so the top's power and drop,
read before the partitions' runs had ended, lacked their powers and were
read again in a run of power and ir alone once they had. The results are
given in the following table.

===========  ===============  ===============================================
Level        Verdict          Failed or open
===========  ===============  ===============================================
srs_slice    SIGNOFF PASS     none (29 passed, record within 2%)
srs_tracker  SIGNOFF OPEN     mutants (28 passed, record within 2%)
edinal_srs   SIGNOFF FAIL     ir, levels, record (28 passed, drc and rebuilt
                              among them)
===========  ===============  ===============================================

All three top failures follow from the side-by-side start. The top read
its power as 9.7 mW without the partitions (record: recorded as 139.22),
its drop then passed, so the pending row matched nothing, and levels found
no partition run that had judged the GDS when the top's run began. Setup
(+53.0 ps), hold (+6.2 ps), drc and rebuilt equal run 12. The top's power
and drop read again after the partitions' runs: 139.22 mW, drop/VDD
2.5044% and drop/VSS 2.0701%, the figures of run 12 to the last digit.
The top's whole run was not repeated after the partitions', so its levels
check on this rebuild is not judged. Revision B was not run again on the
rebuild; its layouts and views equal those of run 13.
