.. ===========================================================================
.. 15-top-grid-signoff.rst    3 um M9 grid, make signoff end to end
.. ===========================================================================

=============================================
Run 15: M9 Grid of 3 um and make signoff
=============================================

1. Cause
========

Run 12 read 2.50% of static drop on VDD and 2.07% on VSS at the top. The
sign-off command's current file shows where the drop lies. Each slice's
43 mA enters its M6 rails at the centre column (x = 95.031 um) and leaves
them through the M6-to-M9 stacks of the nearest M9 straps, 1.05 and 3.95 um
away at the 5 um pitch. Each such stack carried 0.86 mA, as the excerpt of
u_slice0 shows.

.. code-block:: text

   M6,95.0310,7.0950,M6,96.0800,7.0950,1.432e-03
   M6,96.0800,7.0950,M7,96.0800,7.0950,8.566e-04
   M7,96.0800,7.0950,M8,96.0800,7.0950,8.566e-04
   M8,96.0800,7.0950,M9,96.0800,7.0330,8.566e-04

The top's own cells in the channel above u_slice0 read 0.77% in the same
run, so about two thirds of the 2.50% lay in those stacks and rails. More
stacks into each rail, not a denser bump grid, lower it.

2. Grids Tried
==============

Each grid was built through routing in a scratch folder from the top's
committed netlist and read by ``signoff run --only power,ir``. A scratch
copy of the committed grid gave the committed final DEF byte for byte and
its run 12 figures. The results are given in the following table.

===========================================  ====  ====  =====================
M9 pairs                                     VDD   VSS   Router markers
===========================================  ====  ====  =====================
every 5 um, 1.2 um wide (run 12)             2.50  2.07  0
every 2.5 um, 0.6 um wide, 0.65 um apart     1.80  1.50  146, V8 cut spacing
every 2.0 um, 0.5 um wide, 0.5 um apart      1.65  1.33  133, V8 cut spacing
every 2.5 um, 0.6 um wide, 0.3 um apart      1.60  1.41  74, M9 spacing
every 3.0 um, 0.5 um wide, 1.0 um apart      1.90  1.38  0
===========================================  ====  ====  =====================

At 2.5 and 2.0 um the markers lay where a strap crossed a partition's edge,
which takes the vias of the core grid and of the partition's own grid, so
the next offsets kept every strap clear of the edges. The deck wants 1.0 um
between M9 edges longer than 1.0 um (M9.S.8), which the first three grids
break and the router does not check, so the pitch of 3.0 um is the
densest that keeps that spacing with a 0.5 um strap. Its offset leaves at
least 0.18 um between a strap and a partition's edge. It is now the top's
grid (commit 6d04f1a), with the bump grid, M8 and stacks unchanged.

3. Sum against the Specification
================================

The partitions' own runs read 0.74% (slice) and 0.25% (tracker). With the
top's reading, the sums per rail are given in the following table.

=========  ==============  ===========  ===========
Rail       Partition       Top          Sum
=========  ==============  ===========  ===========
VDD        0.74% (slice)   1.90%        2.64%
VSS        0.74% (slice)   1.38%        2.12%
=========  ==============  ===========  ===========

Both rails now meet the top's 2.0% and the specification's 3% per rail.
Note that the top's reading still holds the drop along a slice's rails to
its centre column, so the sum counts part of the slice twice.

4. make signoff from a Clean Checkout
=====================================

``make signoff`` ran end to end on a fresh clone of commit 46b7fe9 with an
empty build folder, in 1 h 22 min (9.8 GB at most). Its final DEFs equal
those of the working build (top 3c2ff747, slice 10bc7059, tracker
bf4fc2b3, revision B tracker 710964f1). The verdicts are given in the
following table.

===================  ===============  ==========================================
Level                Verdict          Failed or open
===================  ===============  ==========================================
srs_slice            SIGNOFF PASS     none (29 passed)
srs_tracker          SIGNOFF OPEN     mutants (25 of 30)
edinal_srs           SIGNOFF FAIL     record; open: levels
srs_tracker_rev_b    SIGNOFF OPEN     mutants (24 of 30)
edinal_srs_rev_b     SIGNOFF FAIL     record; open: levels
===================  ===============  ==========================================

Both tops failed only their record, since runs/signoff.csv still held run
12's figures of the old grid.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 314 s
   PASS  drc          3 of 3 items passed, 875 s
           note: the deck ran on 148 of the die's 740 windows; --seed draws others
   FAIL  record       15 of 17 items passed, 0 s
           fail setup_slack_ns: 0.098579, recorded as 0.053001 (within 0.02)
           fail wire_length_um: 3.289e+05, recorded as 3.1998e+05 (within 6.4e+03)

The project's own checks that ``make signoff`` ends with passed, as did
the floorplan check and its three bad cases, and the list-update slack
(272.9 ps against the period). The top's figures before and after the
grid are given in the following table.

=================================  ===============  ===============
Figure                             Run 12           Run 15
=================================  ===============  ===============
static drop, VDD / VSS             2.50% / 2.07%    1.90% / 1.38%
setup slack at SS                  +53.0 ps         +98.6 ps
hold slack, worst of SS and FF     +6.2 ps          +3.3 ps
port skew, clk at SS               14.5 ps          7.6 ps
hold buffers in the top            420              389
wire length                        320.0 mm         328.9 mm
power at the workload, TT          139.2 mW         139.2 mW
clock window, own script, SS       49.6 ps          47.1 ps
latest sink, own script, SS        481.1 ps         481.7 ps
port registers, largest offset     16.8 ps          18.5 ps
flat setup at SS, func             +4.4 ps          +4.4 ps
flat hold at FF, func              -                +6.3 ps
=================================  ===============  ===============

5. Record
=========

The two tops were then run whole again on the same build with
``--record``, which wrote their figures to runs/signoff.csv.

.. code-block:: text

   SIGNOFF OPEN edinal_srs (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record
   SIGNOFF OPEN edinal_srs_rev_b (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

A first try of the record in the working build read the partitions'
power as missing (9.7 mW at the top, levels failed), because its
partition runs had judged an earlier GDS of equal content. Those figures
were not kept.

The top's cells rose from 150,532 to 151,711 routed cells in the block:
timing repair added 6,792 rebuffer cells against 5,421 on the old grid,
whose stacks crowd M7 and M8 differently, while max-length buffers fell
from 753 to 462 and hold buffers from 420 to 389.

6. Mutant Port Traces
=====================

``make mutant-traces`` and ``make mutant-traces-rev_b`` (commit 4c9b5a9)
apply each tracker survivor as an RTL edit and compare the top's port
traces with those of the unmutated RTL in every bench run. All five base
survivors (12 runs) and all six of revision B (13 runs, the margin run
included) leave every trace equal; ``make mutant-traces-selftest`` passes
because the caught mutant u_list.entry_live[0] stuck at 0 changes the
traces in every run of both revisions. Under the survivors 5 and 17 of
the base and 6 and 16 of revision B the project's own port assertions
fire, so those runs exit with errors while the bench verdict and the port
traces are unchanged.

7. Second make signoff
======================

``make signoff`` was started again on a fresh clone of commit fb0f446,
which holds the new record. Its base levels gave srs_slice SIGNOFF PASS,
srs_tracker SIGNOFF OPEN on mutants and edinal_srs SIGNOFF OPEN on levels
alone, with 30 checks passed, the record included. Revision B gave
srs_tracker_rev_b SIGNOFF OPEN on mutants and edinal_srs_rev_b SIGNOFF OPEN
on levels alone (30 passed), and the own checks, the floorplan check and
the list-update slack passed; make exited 0 after 1 h 37 min. CI (``.ci/run``
with HOME unset) passed on a fresh clone of the same commit.

8. Open and Unchecked
=====================

The tracker's mutant rows stay open, and the levels check of both tops
follows them. The top's hold slack fell from +6.2 to +3.3 ps, still met.
A scratch copy of the kit's deck for M5 to M9 read the same rules on the
new GDS as on the old one, with no new rule (M8.S.8 rose from 4,829 to
8,045 markers). The copy is not in the repository; the sign-off command's
drc passed, and its note counts 74,912 markers in 16 rules that stock
blocks break too, which it does not judge. Its deck ran on a sample of
148 of the die's 740 windows. The trace comparison reads one packed dimension per port, which
covers the top's 54 ports.
