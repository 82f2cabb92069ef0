.. ===========================================================================
.. 06-top-route.rst    the top routed to GDS
.. ===========================================================================

=========================
Run 06: Top Routed to GDS
=========================

1. Failures on the way
======================

The first route of the top stopped at global routing (GRT-0116) with
2,310 tracks over capacity, up to 176%. 616 nets crossed the 5 um east
strip beside u_slice2, where the router counts 449 tracks. They were the
slices' result buses (352 bits of res_data per slice), which left each
slice in a narrow group at the east end of its facing edge, with their
repeaters piled in the strip. The scan ports on the south edge gave
unbuffered paths over the slices of up to -192 ps, and after the tree the
top's registers sat 149 ps from the partitions' sinks.

The first sign-off DRC of the routed top then failed on the grid:

.. code-block:: text

   fail rule/M7.W.2: 257 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 2797 of 'Min. spacing between V6 : 45nm'

2. Fixes
========

The fixes are listed in the following table.

==================================  ==============================================
Fault                               Fix
==================================  ==============================================
result buses in the east strip      res_* pins spread over the east half of each
                                    slice's facing edge
scan paths over the slices          scan ports of chains 2k and 2k+1 on the west
                                    edge beside slice k
top registers 149 ps off            delay buffers ahead of each partition clock
                                    pin, sized from its view's insertion
M7 pads and V6 spacing in stacks    M6-to-M9 stacks with a 0.34 um cut pitch and
                                    two columns (0.628 um pads)
M6 strap 0.06 um from the tracker   channels of 10.8 um instead of 11.88 um
==================================  ==============================================

3. Result
=========

The top routes with no overflow and no router violation, in about 80 s
from placement to GDS. The sign-off command's slack, electrical, clocks,
grid, routing, DRC, LVS, power and IR checks pass on it. The figures are
given in the following table.

=====================================  ==================
Figure                                 Value
=====================================  ==================
setup slack, SS / FF                   +61.0 / +243.7 ps
hold slack, SS / FF                    +9.2 / +10.2 ps
top registers, mean arrival at SS      435 ps (clk), 437 ps (axil_clk)
top registers, skew                    47 ps
port registers from their mean         36 ps (50 ps allowed)
static IR drop, VSS / VDD              0.60% / 0.46%
routed cells without taps and fill     32,043
hold buffers                           8,255
=====================================  ==================

4. Open
=======

The ingest registers sit 31.9 ps from the mean of the port registers,
against the 30 ps of the specification, section 8 (the sign-off command
allows 50). The project's insertion and skew script reads arrivals about
190 ps below the sign-off command's on the same layout, and the cause is
not found, so the 590 ps and 100 ps window of the specification are not
yet judged by a check of the project. The tree builder varied the top's
insertion between 395 and 470 ps on nearly equal placements. The top has
8,255 hold buffers.
