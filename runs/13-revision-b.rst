.. ===========================================================================
.. 13-revision-b.rst    displacement-margin ECO and its sign-off
.. ===========================================================================

==========================================
Run 13: Revision B by ECO and its Sign-off
==========================================

1. ECO
======

Revision B was patched into the routed base tracker of run 10 (6_final.odb
md5 228a42965e077f98325d280b47b81c43) by ``make eco-srs_tracker``. The
revision B netlist was synthesized from the patched RTL. eco/cone_patch.py
paired the nets of both netlists by random-simulation signatures and found
where the change enters: moving the loads of ``u_list.bin_qualifies`` to
the copied cone of the new insert enable mends 465 of the 469 changed
endpoints. It then copied the cones of the margin registers and of
``rb_rdata[5:4]``, swept the dead gates, and compared every register,
macro input and port with the revision B netlist: none differed.

eco/eco_tracker.tcl placed the new cells with every base cell locked,
joined the two new flip-flops to existing clock leaves and to the scan
chains, routed the changed nets incrementally and swapped thresholds
along the list update for setup. The figures of the sign-off command are
given in the following table.

=======================  ==========================================
Figure                   Value
=======================  ==========================================
cells added              224 (200 gates, 2 flip-flops, 22 hold
                         buffers)
cells moved              0
cells removed            2 (the old read path of rb_rdata[5:4])
cells resized            618 threshold swaps, in place
ECO goal                 224 of 300 (added plus moved)
frozen                   clock tree, pins, pin order, outline, ports
                         and placement unchanged
equiv                    1,960 registers and 271 outputs proved equal
                         to the revision B netlist
=======================  ==========================================

The new flip-flops are ``u_regs.margin[0]`` on clknet_leaf_70_clk and
chain 0, and ``u_regs.margin[1]`` on clknet_leaf_48_clk and chain 1; each
chain now holds 980 flip-flops, and its output polarity flips.

The routed revision B tracker is shown in runs/images/srs_tracker_rev_b_final.png
(make picture-srs_tracker_rev_b); the top's picture is the base's, since its
own layout is unchanged.

2. Sign-off of the Tracker
==========================

The whole run of signoff/srs_tracker_rev_b.toml, with --record, ended as
follows.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        2 of 2 items passed   die_area_um2 5613.1, eco_cells 224 (at most 300)
   OPEN  mutants      80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN srs_tracker_rev_b (not signed off): 28 passed; open: mutants

The figures against the base are given in the following table.

=========================  ===========  ===========
Figure                     Base         Revision B
=========================  ===========  ===========
setup slack at SS          +11.9 ps     +40.1 ps
hold slack (FF)            +6.9 ps      +6.7 ps
list update, to the period 272.9 ps     232.3 ps
power (workload, TT)       8.41 mW      8.47 mW
SLVT share                 7.1%         9.5%
=========================  ===========  ===========

The list update keeps 232.3 ps of setup slack against the period, 32.3 ps
inside its 800 ps bound, by eco/eco_timing.tcl: the margin compare took 40
of the 200 ps reserved for it. Before the threshold swaps it missed the
bound by 217.6 ps. The worst setup slack of the level improved because the
threshold swaps along the list update also shortened the path that was
worst in the base.

3. Top with Revision B
======================

The top keeps the base's layout (final.def 31f43171). ``make
eco-edinal_srs`` merged its GDS with the revision B tracker and wrote its
views, with the tracker's revision B views at each corner. The sign-off
command ran every check but drc in one run and drc in a run of its own,
since a second whole top run was going on at the time.

.. code-block:: text

   PASS  rebuilt      handoff/rev_b/edinal_srs.lef equals build/edinal_srs_rev_b/views/edinal_srs.lef
   PASS  lvs          7 of 7 items passed
   FAIL  ir           drop/VDD: 2.5044 %, drop/VSS: 2.0701 % (at most 2)
   OPEN  levels       srs_tracker: build/eco_so/tracker_rev_b/report.json says OPEN
   SIGNOFF FAIL edinal_srs_rev_b (not signed off): 27 passed; failed: ir; open: levels; not run: drc
   PASS  drc          3 of 3 items passed, 1449 s      (run of drc alone)

The drop equals the base's. Its pending row for this configuration was
written after the run started, so the run reads ir as failed rather than
open.

The project's own checks on the layouts of revision B are given in the
following table.

=========================  ==================================================
Check                      Result
=========================  ==================================================
clock window (SS)          29,705 sinks, latest 481.1 ps, window 49.6 ps,
                           port registers within 16.8 ps of their mean
flat timing, func          setup +16.2 ps at SS, +254.7 ps at FF; hold
                           +25.8 ps at SS, +9.1 ps at FF; list update
                           241.8 ps
flat timing, shift         setup and hold met at both corners
SLVT share                 tracker 9.5%, block 5.3%
scan shift                 the tracker's chains of 980 flip-flops and the
                           top's 12 chains shifted through the netlists
four-state reset           control outputs defined after both resets
=========================  ==================================================

4. Open
=======

Mutants stand at 24 of 30, as in the base before its merge-period test;
the survivors are of the same kinds as the base's and none lies in the
margin logic. The row stands in signoff/pending. The top with the revision
B tracker follows in the README.
