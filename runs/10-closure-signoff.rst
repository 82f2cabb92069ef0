.. ===========================================================================
.. 10-closure-signoff.rst    whole sign-off runs after the trunk
.. ===========================================================================

==================================================
Run 10: Whole Sign-off Runs on the Placed Trunk
==================================================

1. Runs
=======

Every level was rebuilt from commit 47d8422 (RTL unchanged since 661dddf)
and run whole by the sign-off command with --record, so runs/signoff.csv
now holds these figures. The verdicts are given in the following table.

===========  ===============  ===================================  =========
Level        Verdict          Open or failed                       Passed
===========  ===============  ===================================  =========
srs_slice    SIGNOFF PASS     none                                 28
srs_tracker  SIGNOFF OPEN     mutants (25 of 30, 26 needed)        27
edinal_srs   SIGNOFF OPEN     ir, levels                           27
===========  ===============  ===================================  =========

The top's excerpt follows.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 438 s
   PASS  power        4 of 4 items passed, 446 s
   OPEN  ir           0 of 2 items passed, 575 s
         fail drop/VDD: 3.1093 % (at most 2), 21.8 mV at u_slice3 (95.031, 329.133)
         fail drop/VSS: 3.1314 % (at most 2), 21.9 mV at u_slice1 (95.031, 111.435)
   PASS  drc          3 of 3 items passed, 1589 s
   OPEN  levels       1 of 2 items passed, 0 s
         fail srs_tracker: build/signoff/srs_tracker/report.json says OPEN
   SIGNOFF OPEN edinal_srs (not signed off): 27 passed; open: ir, levels

2. Figures
==========

The main figures are given in the following table, at SS unless a corner
is named.

=========================  ==========  ===========  ===========
Figure                     srs_slice   srs_tracker  edinal_srs
=========================  ==========  ===========  ===========
setup slack                +2.7 ps     +11.9 ps     +29.7 ps
hold slack (worst corner)  +8.9 ps     +6.9 ps      +3.9 ps
clock latency              188.3 ps    148.6 ps     419.5 ps
clock skew                 20.1 ps     23.3 ps      14.8 ps
port skew                  5.0 ps      19.6 ps      10.5 ps
power (workload, TT)       30.3 mW     8.4 mW       139.2 mW
static IR drop             0.74%       0.25%        3.13%
die area                   11,420 um2  5,613 um2    69,572 um2
=========================  ==========  ===========  ===========

The top's port skew passes (10.5 ps against 50) where run 08 failed it
(62.6 ps). The tracker's list update keeps 272.9 ps of setup slack against
the period (make list-slack).

3. IR Drop
==========

The partitions' own runs read 0.74% (slice) and 0.25% (tracker), each fed
over its M6 pins. The top's run now counts each partition with the power of
its own run, which the earlier reading on this grid lacked, and reads 3.1%
on both rails. Its current file shows how the command loads a partition:
its whole power enters the partition's M6 pin rails at one column through
its centre (x = 95.031 um for u_slice3, 4.9 mA in each M6 segment beside
it) and spreads sideways along the 0.288 um rails to the nearest stacks.
The drop at the partitions is set by that column, not by the top grid's
feed of a partition that draws its current over its whole area.

4. Next
=======

The mutant row of the tracker stands in signoff/pending, and the top's
levels check follows it. The top's grid and bump grid are taken further in
the next run, and a flat reading of the drop, with the partitions' own
grids and cells, stands in for the command's lumped load.
