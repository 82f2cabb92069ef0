.. ===========================================================================
.. 11-top-grid.rst    top supply grid and bump grid against IR drop
.. ===========================================================================

===========================================
Run 11: Top Supply Grid and the Bump Grid
===========================================

1. Cause
========

Run 10 read 3.1% of static drop at the top on both rails, against 2.0%.
The command's current file shows where it comes from. Each partition's
power (30.3 mW for a slice) enters the partition's M6 pin rails at one
column through the partition's centre, and flows along the 0.288 um rails
to the nearest M6-to-M9 stacks. The worst drop therefore lies at that
column in u_slice0 or u_slice3, and it falls as the stacks come closer to
it and as the M9 straps above them are fed more directly.

An excerpt of the current file of run 10 follows (u_slice3, VDD).

.. code-block:: text

   M6,91.2800,326.4330,M6,95.0310,326.4330,2.554e-03
   M6,91.2800,331.8330,M6,95.0310,331.8330,2.554e-03
   M6,95.0310,326.4330,M6,101.2800,326.4330,1.778e-03

2. Grids Tried
==============

Each grid was built from the same placement in a scratch run and read by
``signoff run --only power,ir`` with the partitions' powers of their own
runs. The results are given in the following table.

===================================================  =========  =========
Grid and supply pins                                  VDD        VSS
===================================================  =========  =========
M9 pair every 20 um, pins every 40 um on each strap   3.11%      3.13%
M9 pair every 10 um, pins every 40 um, 16 um pads     2.76%      2.47%
M9 pair every 5 um, pins every 40 um on each strap    1.70%      1.63%
M9 pair every 5 um, 40 um bump grid, 16 um pads       1.82%      2.59%
M9 pair every 5 um, 38 um bump grid, 19 um pads       2.50%      2.07%
===================================================  =========  =========

Pins on every strap at a 40 um spacing form rows across the die, not a
bump grid, so they are not taken. On a 40 um bump grid VSS has four
columns against VDD's five across the 190 um die; at 38 um each rail has
five, and VDD and VSS alternate every 19 um. The last grid was routed and
passed routing, grid, LVS and DRC (2,821 s of DRC, against 1,589 s with
the sparser grid) and is now the top's. Which rail reads worse follows how
far its nearest bump lies from a partition's centre column; a bump grid
set out to suit that column would serve the reading, not the block, and
was not tried.

3. Sum against the Specification
================================

The partitions' own runs read 0.74% (slice) and 0.25% (tracker), fed over
their M6 pins. With the top's reading, the sums per rail are given in the
following table.

=========  ==============  ===========  ===========
Rail       Partition       Top          Sum
=========  ==============  ===========  ===========
VDD        0.74% (slice)   2.50%        3.24%
VSS        0.74% (slice)   2.07%        2.81%
=========  ==============  ===========  ===========

The sum on VDD misses the specification's 3% per rail. Note that the top's
reading already holds the drop along the partition's rails to its centre,
so the sum counts part of the partition twice.

4. Flat Reading, Not Adopted
============================

An own flat reading was tried that copies each partition's cells and grid
into the top and feeds the whole at the bumps, with each instance's power
from the sign-off runs. With resistances from the kit's extraction rules it
read 11.6% on VDD, and the slice alone at 6.0% where the command reads
0.74%, so its resistance set is not the command's. It was not adopted and
is not in the repository.

5. Open
=======

The drop stands in signoff/pending with these figures. Three grids that
each brought the stacks nearer the partitions' centres missed the 2.0%.
