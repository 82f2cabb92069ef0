.. ===========================================================================
.. 12-top-signoff.rst    whole sign-off of the top on the new grid
.. ===========================================================================

==============================================
Run 12: Whole Sign-off of the Top, Own Checks
==============================================

1. Run
======

The top was rebuilt on the grid of run 11 (commit 1e2a533, partitions of
run 10) and run whole by the sign-off command with --record. An excerpt of
the report follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 207 s
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk: 0.014471 ns (at most 0.05), 0 of 296 port registers over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.5044 % (at most 2), 17.5 mV at u_slice0 (95.031, 36.795)
         fail drop/VSS: 2.0701 % (at most 2), 14.5 mV at u_slice3 (95.031, 328.749)
   PASS  mutants      2 of 2 items passed, 1590 s
   PASS  drc          3 of 3 items passed
   OPEN  levels       1 of 2 items passed
   SIGNOFF OPEN edinal_srs (not signed off): 27 passed; open: ir, levels

The drop equals the scratch run of run 11 on the same grid to the last
digit. levels is open because the tracker's own run is open on mutants.

2. Figures
==========

The top's figures before and after are given in the following table.

==============================  ===========  ===========
Figure                          Run 10       Run 12
==============================  ===========  ===========
setup slack at SS               +29.7 ps     +53.0 ps
hold slack, worst (FF)          +3.9 ps      +6.2 ps
mean clk arrival, SS / FF       \-           411.1 / 232.7 ps
port skew at SS                 10.5 ps      14.5 ps
clock skew                      14.8 ps      18.3 ps
hold buffers                    404          420
routed cells in the top         28,820       27,732
static IR drop, VDD / VSS       3.11 / 3.13  2.50 / 2.07%
power (workload, TT)            139.2 mW     139.2 mW
==============================  ===========  ===========

3. Own Checks
=============

The project's own checks ran on these layouts (make checks). Their figures
are given in the following table.

===========================  ==================================================
Check                        Result
===========================  ==================================================
clock window (SS)            latest sink 481.1 ps, one window of 49.6 ps over
                             29,703 sinks, partitions within 25.0 ps, port
                             registers within 16.8 ps of their mean (828)
clock window (FF)            latest 277.2 ps, window 36.3 ps, ports 17.1 ps
flat timing, func            setup +4.4 ps at SS, +254.7 ps at FF; hold
                             +28.4 ps at SS, +9.1 ps at FF; list update
                             284.2 ps
flat timing, shift           setup and hold met at both corners
SLVT share                   top 2.9%, slice 5.4%, tracker 7.1%, block 5.1%
scan shift                   12 chains shifted through the routed netlists
four-state reset             control outputs defined after both resets
floorplan                    every level within its plan, the bad cases fail
===========================  ==================================================

Flat timing reads the tracker's worst setup path 8.5 ps tighter than the
tracker's own run, since it reads the flow's parasitics and only the top's
SDC, without the tracker's own derate on its typical-only memory.

4. Open
=======

The IR drop and the tracker's mutants stand in signoff/pending. make
signoff from a clean checkout was started on commit ce3701f; its result is
in the README.
