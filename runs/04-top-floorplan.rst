.. ===========================================================================
.. 04-top-floorplan.rst    wider die and a fence for the top logic
.. ===========================================================================

===========================================
Run 04: Wider Die and a Fence for Top Logic
===========================================

1. Change
=========

Run 03 left the top at -76.6 ps because its own logic had spread over the
edge strips and channels. The die was widened to 190 um, so that the
slices (now 180 x 59.4 um at the same utilization) are shorter, and the
middle row holds the tracker (89.4 x 58.9 um) and a fence of 85.5 x 58.9 um
for the top's own cells, with a 5 um lane between them. The strips and
channels are left to port buffers and repeaters. A first fenced run missed
by -101 ps on the tracker's mg_cand bus to slice 3, whose repeaters could
not stand over the tracker or slice 2 and detoured through the west strip.
The tracker's broadcast pins (mg_* and tw_*) were moved to its east edge
into the lane, which left their worst slack at any slice at +365 ps.

2. Second fault
===============

The scan swap after the floorplan replaces every flip-flop by a new
instance, and the exceptions that named the old instances were dropped
with them (a warning at the floorplan step, STA-3294). The tracker's
800 ps bound on its list update was therefore not seen by placement. The
swap script now reads the level's constraints again once the flops are
swapped.

3. Result
=========

The results after placement at SS (commit of this record) are given in the
following table.

=============  ===============  ============  ==========  =========  =======
Level          Die (um)         Utilization   WNS (ps)    TNS (ps)   Cells
=============  ===============  ============  ==========  =========  =======
srs_slice      179.98 x 59.40   54.8%         +37.9       0          25,183
srs_tracker    89.42 x 58.86    55.0%         +31.9       0          12,800
edinal_srs     190.03 x 346.68  58.1% fence   -30.1       -203.7     22,416
=============  ===============  ============  ==========  =========  =======

Cells are placed instances without taps and macros. The block holds
135,948 of them (4 slices, the tracker and the top), of which 7,845 are
the top's port buffers and repeaters.

The tracker's list update reads 614.7 ps against its 800 ps bound (+118.1
ps), which is 318 ps of slack against the period.

4. Open
=======

The top's worst paths run from the bin streams' control ports to the
ingest's tready registers, for example:

.. code-block:: text

   s_bin0_tuser[5] (in)            400.0 external, 403.9 at the pin
   load_slew9112/Y                 711.1 after 300 ps of weak repeaters
   u_ingest.ready_q[0]/D           957.96 arrival, 927.83 required, -30.14

The check of the four streams must settle in the cycle of the transfer
(the specification, section 2.1), and the streams' pins span the west edge
while the ingest logic sits in the fence at the east. Across placement
seeds 1 to 4 this run's predecessor read +98.7, +58.3, -57.2 and +4.7 ps on
this path. Placing the ingest logic at the west end of the middle row
would halve that wire.
