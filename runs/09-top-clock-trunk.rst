.. ===========================================================================
.. 09-top-clock-trunk.rst    top clock trunk, hold classes, partition sizes
.. ===========================================================================

===================================================
Run 09: Top Clock Trunk, Hold Classes and Outlines
===================================================

1. Partition Outlines
=====================

The locked limits bound the die area of each level. The partitions were
sized at 52% of the scan netlist's area, and tree, repair and hold buffers
then took them to about 55% once routed. They are now sized from the scan
netlist grown by the 10% that run 07 showed from the scan netlist to
routing, and the floorplan check holds a routed partition within 1 point of
52% and a placed one within 1 point of 50%. A routed case at 55% fails the
check. The rebuilt levels read as follows.

===========  ================  ===============  ==========  ===========
Level        Die (um)          Die area (um2)   Placed      Routed
===========  ================  ===============  ==========  ===========
srs_slice    179.98 x 63.45    11,420           49.4%       51.8%
srs_tracker  95.36 x 58.86     5,613            49.3%       52.3%
edinal_srs   190.03 x 366.12   69,574           \-          \-
===========  ================  ===============  ==========  ===========

The top is 1.93 times as tall as wide, with channels of 10.8 um. The list
update keeps 272.9 ps of setup slack at SS against the period (72.9 ps
inside its 800 ps bound, make list-slack at global route).

2. Hold Buffers by Class
========================

On these partitions the stock tree, with delay buffers before each
partition's clock pin, left 7,013 hold buffers in the top (1,517 after the
tree and 5,496 after global routing). A scratch run with the hold margin far
below zero showed the misses that repair meets, counted by make
hold-classes at global route with the flow's 10 ps margin.

==========================  =====  ====================  ======================
Class                       Corner Stock tree            Placed trunk (final)
==========================  =====  ====================  ======================
port to top                 SS     28 ends, -64.7 ps     46 ends, -54.6 ps
partition to top            SS     61 ends, -10.6 ps     none
port to top                 FF     32 ends, -54.2 ps     54 ends, -38.6 ps
partition to top            FF     778 ends, -45.1 ps    none
axil_clk to clk, top        FF     45 ends, -32.2 ps     none
top to top                  FF     85 ends, -15.4 ps     35 ends, -6.0 ps
==========================  =====  ====================  ======================

The largest class came from the tree's scaling. The stock tree reached the
top's registers over long, lightly buffered wires (one BUFx3 stage took
135.8 ps at SS and 97.7 ps at FF), so the top's registers sat at 576 ps at
SS and 349 ps at FF, a ratio of 0.61. A slice's registers, behind delay
buffers and the slice's own tree, scale as cells do, 0.56. A tree balanced
at SS then left every path from a slice into the gather registers short at
FF.

3. The Placed Trunk
===================

flow/scripts/clock_trunk_top.tcl builds the tree as a structure before the
tree builder runs. A root buffer at the clock port and two trunk buffers in
the channels carry clk north on M7 to a branch point in the lane between
the tracker and the top's logic. There, launch buffers start each long
branch: south and north to a buffer in the channel beside each slice's
clock pin, west to the ingest registers, east to the query, datapath and
control groups, and one to the tracker's pin. The tree builder then builds
only the leaf trees below each register group. axil_clk gets a trunk of its
own to the register slave. cts_top.tcl brings every branch to the latest
one's arrival at SS with delay buffers ahead of its buffer, and reports it
at FF.

====================  ===========  ===========
Branch                SS (ps)      FF (ps)
====================  ===========  ===========
ingest                422.1        241.2
query                 411.2        231.4
datapath              419.4        235.4
control               417.4        231.2
u_slice0 / u_slice1   418.7 / 439.5  248.1 / 254.4
u_slice2 / u_slice3   439.6 / 417.4  254.6 / 247.1
u_tracker             426.1        238.6
axil_slave            429.9        233.3
====================  ===========  ===========

An excerpt of the tree stage's log (build/edinal_srs/layout/logs/4_1_cts.log)
follows.

.. code-block:: text

   Clock trunk: 21 buffers; leaf trees on 5 nets
   Clock target 418.9 ps at the slow corner
   clk_u_slice0   slow  418.7 ps, fast  248.1 ps, 0 delay buffers
   clk_u_slice1   slow  439.5 ps, fast  254.4 ps, 1 delay buffers
   [INFO RSZ-0032] Inserted 340 hold buffers.

These are placement estimates, with the partitions' registers at their
pin's arrival plus the insertion in their slow and fast views. Slices 1 and
2 overshoot by about 20 ps, since one delay buffer ahead of a BUFx12f is the
smallest step.

Two faults were found on the way. First, the branch point drove all long
branches as one star, and after the grid change of section 4 the router
made the south branch 72.9 ps at FF where 44.2 ps had been balanced for:
423 bin inputs into the slices then missed hold at FF by up to 31 ps.
Launch buffers beside the branch point, each driving one branch, removed
the class. Second, hold repair kept slack in hand at ends that already met
its margin: after global routing it added 1,679 buffers for 64 failing
ends. Repair now pads only the ends that miss (flow/scripts/
hold_missed_only.tcl).

================================  ==========  =============
Figure                            Run 08      This run
================================  ==========  =============
Hold buffers in the top           8,255       432
Port skew at SS (sign-off)        62.6 ps     11.2 ps
Clock skew (sign-off)             \-          13.7 ps
Latest register arrival at SS     \-          465 ps
================================  ==========  =============

The sign-off figures come from an --only slack,electrical,clocks run on the
layout before the launch buffers (setup +27.6 ps, hold +8.4 ps at FF). The
port registers' remaining class, inputs into top registers, follows from
the port budgets: an input may change at the registers' mean arrival, and
5% OCV on the whole capture clock path asks 50 to 80 ps of delay on about
fifty inputs.

4. Supply Pins
==============

The top's supply pins now stand on the M9 straps at a 40 um bump pitch for
each rail (81 for VDD and 81 for VSS), over the whole die. A power and IR
run on this grid read 2.199% on VDD at the ingest registers, in the west
strip, where the M9 pattern left VDD only a channel repair's 40 nm sliver;
that run lacked the partitions' power, since their own runs had not been
made yet. M5 now meets every M8 pair in the strips and channels through
stacked vias, and the next whole run gives the drop with the partitions'
power.
