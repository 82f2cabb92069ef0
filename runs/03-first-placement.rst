.. ===========================================================================
.. 03-first-placement.rst    first floorplan and placement of every level
.. ===========================================================================

======================================
Run 03: First Placement of Every Level
======================================

1. Run
======

The floorplan and placement scripts ran on the netlists of run 01 (commit
05d884b), with scan flip-flops swapped in after the floorplan, timing-driven
global placement and the slow corner loaded with the 5% derates and 30 ps of
uncertainty. The results are given in the following table.

=============  ===============  ============  ===========  ========  =========
Level          Die (um)         Utilization   WNS (ps)     TNS (ps)  Run time
=============  ===============  ============  ===========  ========  =========
srs_slice      159.95 x 66.69   55.0%         +37.6        0         7 s
srs_tracker    89.96 x 58.32    54.8%         +12.1        0         6 s
edinal_srs     169.99 x 375.30  27.5%         -76.6        -320.3    14 s
=============  ===============  ============  ===========  ========  =========

Utilization is standard-cell area over the core less macros. The
partitions were sized for 52% with each flip-flop counted as its scan twin,
and placement buffers raised them to 55%.

2. Failing paths
================

The top's worst endpoints are given below, from the placement report.

.. code-block:: text

   u_out_buffer.m_tdata[135]/D   required 892.96  actual 969.58  -76.62
   m_chn_tdata[78] (output)      required 470.00  actual 515.29  -45.29
   m_chn_tdata[174] (output)     required 470.00  actual 511.33  -41.33
   m_chn_tdata[141] (output)     required 470.00  actual 494.46  -24.46

The first path runs from m_chn_tready through the load enable of the
210-bit output register, and the others from that register to the east
ports.

3. Diagnosis
============

The top's own logic (about 14,500 cells) was meant for the east half of the
middle row, but that region was only about 65 x 58 um. The placer spread
about half of it over the 5 um edge strips and the channels: the output
buffer's 2,551 cells span x 1 to 160 um and y 51 to 302 um, and the ingest
control sits on the west strip. Registers that drive the east ports
therefore lie up to 170 um from them, and the tready fan-out crosses the die.

4. Fix that followed
====================

Run 04 widens the die, sizes the middle row for the tracker and the top's
logic side by side, and keeps the top's cells in their region, with the
strips and channels left to port buffers and repeaters.
