.. ===========================================================================
.. 08-top-signoff.rst    first whole sign-off run of the top
.. ===========================================================================

=======================================
Run 08: First Whole Sign-off of the Top
=======================================

1. Run
======

The top was rebuilt from the frozen RTL (commit 661dddf) on the routed
partitions of run 07, and the sign-off command ran every check on it.
An excerpt of the report follows.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 460 s
         fail port_skew/func/SS/clk: 0.062644 ns (at most 0.05),
              u_ingest.valid_q[1]$_DFF_P_/CLK at 0.3979, mean 0.4606
   FAIL  ir           0 of 2 items passed, 512 s
         fail drop/VDD: 2.1634 % (at most 2), 15.1 mV at u_slice0 (95.031, 35.463)
         fail drop/VSS: 2.5247 % (at most 2), 17.7 mV at u_slice0 (95.031, 35.847)
   PASS  gatesim      24 of 24 items passed, 308 s
   PASS  mutants      2 of 2 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 1498 s
   OPEN  levels       1 of 2 items passed, 0 s
   figures: setup_slack_ns=0.093564 hold_slack_ns=0.005264 power_mw=139.54
   SIGNOFF FAIL edinal_srs (not signed off): 26 passed; failed: ir, clocks; open: levels

2. Diagnosis
============

The ingest registers stand in a fence beside the tracker, at the west end
of the middle row, to keep the bin streams' control wires short. The top's
tree reaches them about 63 ps before the mean of the other port registers.
In run 06 they were 31.9 ps off. The RTL change of run 07 moved the top's
placement, and the tree builder gives the top between 395 and 470 ps of
insertion on nearly equal placements. A delay buffer on their leaf had
broken hold at their input ports.

The IR drop was read with the partitions' own powers (30.4 mW per slice)
and the top fed over its M9 pin shapes only. The worst drop lies in
u_slice0, the farthest partition from the middle of the die. An earlier
reading of 0.60% came from a run with another feed. The levels check is
open because the tracker's run is open on its mutants.

3. Next
=======

Both failures stand in signoff/pending with their figures. The fixes to
try are a useful-skew buffer on the ingest leaf together with hold repair
at the bin-stream inputs, and more M9 feed points toward the south of the
die, or wider M9 straps over the slices.
