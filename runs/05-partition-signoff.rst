.. ===========================================================================
.. 05-partition-signoff.rst    first layout sign-off of both partitions
.. ===========================================================================

===============================================
Run 05: First Layout Sign-off of the Partitions
===============================================

1. Run
======

Both partitions were taken through scan stitching, the clock tree,
routing and GDS (commit 8da2eb6), and the sign-off command ran its logic,
layout, deck and timing groups on them. The function group (bench, gate
simulation, coverage, mutants) and power were left out of this run.

The excerpt of the slice's report follows.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 104 s
   PASS  drc          3 of 3 items passed, 200 s
   PASS  slack        36 of 36 items passed, 73 s
   PASS  clocks       10 of 10 items passed, 214 s
   FAIL  structure    5 of 6 items passed, 23 s
   FAIL  equiv        5 of 6 items passed, 72 s
   FAIL  rtl          5 of 6 items passed, 132 s
   figures: cell_area_um2=4182.4 setup_slack_ns=0.011597 hold_slack_ns=0.008737

The results are given in the following table.

=============  ===========  ==========  ========  ========  ==========
Level          Setup (ps)   Hold (ps)   Router    DRC, LVS  Failed
=============  ===========  ==========  ========  ========  ==========
srs_slice      +11.6        +8.7        0         pass      structure,
                                                            equiv, rtl
srs_tracker    +12.9        +6.2        0         pass      structure,
                                                            equiv, rtl
=============  ===========  ==========  ========  ========  ==========

2. Diagnosis
============

All three failures have one cause. The RTL ties scan_out low, and synthesis
drove that tie net from one tie cell that also feeds a constant register
input (u_ingest.square_q[226] in the slice, u_merge.spare_rank[8] in the
tracker). The stitching script disconnected the port from the tie net and
drove the port from the chain's buffer, but the tie net kept the name
scan_out[0]. The netlist written from the layout then joined the tie net to
the port again, so the port had two drivers and the register read the
chain's output.

.. code-block:: text

   structure  drivers    nets with drivers that can fight: scan_out[0]
   equiv      registers  1 of 5761 registers' next states differ: u_ingest.square_q[226]

3. Fix
======

The stitching script renames a tie net that still has loads once the port
is taken off it. The partitions are to be rebuilt and run again.
