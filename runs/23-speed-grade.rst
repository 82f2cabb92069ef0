.. ===========================================================================
.. 23-speed-grade.rst    a 1.1 GHz grade of the same layout, release 1.3
.. ===========================================================================

=============================================================
Run 23: A 1.1 GHz Speed Grade of the Same Layout (Release 1.3)
=============================================================

1. Cause
========

Release 1.3 signs off one layout in two speed grades, clk at 1000 ps
(mode func) and at 909 ps (mode func_1100), at the same corner, voltage,
OCV and uncertainty, with the port budgets in ps and the clock targets
unchanged. Power is now measured in func_1100. The locked limits of all
three levels gained the func_1100 clock entries, the top's port budgets in
func_1100 and ``[power] mode = "func_1100"``, and were copied unchanged
before any other change. The locked list of open items (tb/pending, one
row ``*``) lets the project list any item, and the project keeps its own
list in signoff/pending.

The sign-off command's timing and closing guides were read again. Their
corrected note, a partition's timing view written in a session of its own
corner, already holds in flow/scripts/write_views.tcl. No pending row
begins with 'tool:', so none was tried again.

2. Reading release 1.2 at 909 ps
================================

2.1 Setup by class
------------------

The release 1.2 layouts were timed in func_1100 by the sign-off command
(``--only slack,power``), and their worst paths were sorted by class from
its layout and parasitics (``make path-classes``, scripts/path_classes.tcl
and scripts/path_classes.py). Every level missed setup at SS.

=========  ==============  ===============  =========
Level      Worst setup     Failing ends     Total
=========  ==============  ===============  =========
slice      -68.9 ps        250 of 12,131    -7.94 ns
tracker    -65.2 ps        81 of 4,267      -2.86 ns
top        -53.6 ps        29 of 11,546     -0.81 ns
=========  ==============  ===============  =========

The top also failed output_setup (m_chn_tdata, -17.8 ps) and the tracker
view's minimum period (-74.6 ps). The classes, with the figure each must
gain and the means chosen, are given in section 9.1 of the specification.
The slice's worst classes were the candidate read after the merge (90%
RVT) and the multiply-accumulate and phase paths (21 to 28 levels, already
76 to 100% LVT and SLVT). The tracker's was its merge (22 to 27 levels,
96% LVT and SLVT). The top's was the bin streams' tuser into the ingest's
ready and drain registers, of whose 417 ps about 150 ps were the port's
input buffer and three load-slew buffers stacked on one spot:

.. code-block:: text

   -53.6 ps  16 levels  cell  404  wire   12 ps  s_bin2_tuser[1] -> u_ingest.ready_q[0]$_SDFF_PP1_/D
     955.1 BUFx3_ASAP7_75t_L            max_length6927/Y     2.0   209.4
     995.4 BUFx2_ASAP7_75t_R            load_slew12386/Y     1.7   148.4
    1020.0 BUFx2_ASAP7_75t_R            load_slew12249/Y     1.4   148.1
    1045.0 BUFx2_ASAP7_75t_R            load_slew9996/Y      1.9   148.1
    1072.0 BUFx2_ASAP7_75t_L            input467/Y           1.6   147.8

The tracker's mg_cand to slice 3 took 549 ps in the top's route, 14 small
buffers in series that repair had left at 1.0 GHz. That route set the
partitions' budget of func_1100: each partition keeps its own 300 ps for
inputs and 200 ps for outputs, so the top's route gets 259 ps (section 9 of
the specification).

2.2 Hold and power
------------------

Hold at FF does not depend on the period. The top's 971 hold cells were
sorted by the start and end of their chain (``make hold-classes-edinal_srs
HOLD_STAGE=6_final``, now with chain classes): 357 from the slices'
results into u_gather, 315 from s_binK_tdata into the slices' bin
registers, 159 on scan paths, 57 from other bin inputs, 54 from s_qry_tdata
and 29 others. Power at 909 ps was 20.35 mW a slice, 5.21 mW for the
tracker and 5.23 mW for the top's own cells, 91.9 mW for the block.

3. Changes
==========

3.1 Modes and scripts
---------------------

Each functional constraint file takes the period as CLK_PERIOD_PS, and a
partition's as PORT_INPUT_MAX_PS and PORT_OUTPUT_MAX_PS, from the mode's
vars in every configuration; no file was copied. Every entry that named
only func gained func_1100: the top's clock, reset and scan ports, the
reset crossings, the reset pins' one-period bounds (909 and 1,818 ps) and
the partitions' budgets, 609 and 709 ps. flow/grades.mk holds make's table
of the modes. Synthesis, every stage of the layout and revision B's ECO
read the constraints at 909 ps (FLOW_GRADE func_1100), so the layout is
built for the faster grade. Power's workload runs at 909 ps in every
configuration.

The list-slack, flat-timing, ECO-timing and clock-tree scripts take the
mode's period from the grade table and run in both functional modes. The
list update is timed as a loop length against its bound, 650 ps in the
base and 800 ps in revision B, and each script fails on a loop past it in
func_1100 (``make selftest-grades``, ``selftest-list-slack``,
``selftest-eco-timing``).

3.2 Base of release 1.3
-----------------------

The plan's first means, thresholds and repair at 909 ps, closed every
level at its first layout, so no RTL changed and the port traces were not
compared again (the RTL is release 1.2's). The flow already allows LVT and
SLVT in repair and moves cells back to RVT after routing where setup
allows. Timed at 909 ps by the sign-off command, the first 1.3 layouts
passed setup and hold at every corner in func, func_1100 and shift.

Revision B, made again by the same scripts, then missed its bound: its
loop was 820.6 ps. The margin compare reads the last list entry's power,
and that load on the x1 flip-flops of list_power cost 172 ps of
clock-to-output (12.2 fF, 194 ps of slew). A metal-only change cannot
resize them, so the base now places those 21 flip-flops (bits 147 to 167)
on SDFHx3 (flow/scripts/list_tap.tcl). A tighter bound on bin_qualifies'
fan-out (250 ps) was tried first; it brought revision B to 797.6 ps but
left the base tracker at -38.7 ps at routing, and was dropped.

=====================================  ===========  ==================
Tracker base                           Revision B   Base setup (flow,
                                       loop         after routing)
=====================================  ===========  ==================
as built for 909 ps                    820.6 ps     +11.2 ps
bin_qualifies' fan-out bound 250 ps    797.6 ps     -38.7 ps
last entry on SDFHx3                   719.0 ps     +9.2 ps
=====================================  ===========  ==================

3.3 Revision B's wires
----------------------

The held route now keeps the base wiring of the changed nets that reach
above its top layer (M4), trims what led to a moved pin or dangles, and
opens any ring that the router closes around kept wiring
(eco/held_route.py, eco/held_route.tcl). Keeping the base wiring of every
changed net shut three list-field pins off from the router (DRT-0073), so
nets wired only up to M4 are routed whole (``--keep above``), and a pin that
the router still cannot reach has the kept wiring around it released
before the next try. On the 1.3 base, 30 of the 350 changed nets keep
3,426 base paths, 71 are routed whole, one pin (spare_lf_majx2_3/A) took
one more try, and seven nets were released around it.

.. code-block:: text

   held-route: try 1 left spare_lf_majx2_3/A shut in by kept wiring
   held_route: 7 nets released around 1 shut pins: _00739_ _01123_ _07924_ _07926_ _07927_ spare_lf_tielo_20_net spare_lf_tielo_23_net
   held_route: DRC markers 0, 7 nets released
   held-route: against the base, differing layers: M1 M2 M3 M4 M5 V1 V2 V3 V4

M6 and V5 are the base's. M5 and V4 differ only where two tie nets of the
list field lose wiring: spare_lf_tielo_23_net's branch to spare inputs that
revision B takes would dangle and is removed, and spare_lf_tielo_20_net and
_23_net, released around the shut pin, were routed again below M4. The
GDS of the two trackers and of the two tops differ in the same layers
(``make layer-diff-trackers layer-diff-tops``, every layer of both tops'
GDS read, 31/0 and 32/0 included); M1 is the same in the GDS.

.. code-block:: text

   M5 (50/0)                    0.531600      0  differs
   M6 (60/0)                    0.000000      0  same
   differing layers: M2 M3 M4 M5 V1 V2 V3 V4
   layer-diff-tops: 805.41 s wall, 2236.00 s user, peak 1105936 kB

3.4 Slew at the slice's scan enable
-----------------------------------

The slice's first whole run failed the electrical check: nine pins of the
scan enable's tree at 342 to 345 ps against the kit's 320 ps at SS. The
functional modes hold scan_en constant, so repair left that tree, and the
timer carries no slew on a constant net. The routed stage now reads slews
with scan_en free and gives each driver over the limit its SLVT twin, the
same footprint, so no wire changes (flow/scripts/recover_route.tcl). The
layout's extraction read those pins under 320 ps, so the slice holds them
to 270 ps there. Two inverters were swapped, and the next run passed.

4. Results
==========

The routed layouts are drawn in runs/images/srs_slice_final.png,
srs_tracker_final.png, edinal_srs_final.png and srs_tracker_rev_b_final.png,
and srs_tracker_rev_b_spares.png shows revision B's spares used in red and
free in blue (``make pictures picture-spares-srs_tracker_rev_b``).

The figures were recorded in runs/signoff.csv by partial runs, the tops'
after the partitions' whole runs, so that each partition counts at its own
run's power. Every level was then run whole at the release bars, one at a
time. The verdicts are given in the following table.

==================  ==============================================  =========
Level               Verdict at the release bars                     Checks
==================  ==============================================  =========
srs_slice           SIGNOFF PASS                                    28
srs_tracker         SIGNOFF PASS                                    28
edinal_srs          SIGNOFF PASS, DRC and LVS included              30
srs_tracker_rev_b   SIGNOFF PASS, frozen with base layers kept      29
edinal_srs_rev_b    SIGNOFF PASS, DRC and LVS included              30
==================  ==============================================  =========

.. code-block:: text

   figures: ... cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 352 ... eco_cells 0
   SIGNOFF PASS srs_tracker_rev_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup and hold of every level at SS and FF, by the sign-off command, are
given in the following table, in ps. The partitions' worst paths are their
port paths, whose budget inside the partition is the same in both grades.

==================  ===========  ===========  ===========
Level               func setup   func_1100    hold at FF
                                 setup
==================  ===========  ===========  ===========
srs_slice           +12.4        +12.4        +9.7
srs_tracker         +29.6        +29.6        +7.1
srs_tracker_rev_b   +29.2        +29.2        +7.2
edinal_srs          +106.7       +15.7        +8.1
==================  ===========  ===========  ===========

The project's own checks ran on the same layouts. Flat timing of the whole
block in three modes found no violation: setup +104.1 ps in func and
+13.1 ps in func_1100 at SS, hold +8.5 ps at FF, the list update's loop
594.2 ps against 650 ps. The clock check found one window of 45.3 ps ending
at 537.7 ps over 29,977 sinks, each partition within 23.6 ps and the port
registers within 22.9 ps of their mean at SS (24.3 ps at FF), the same in
both grades. No LVT or SLVT flip-flop launches to a port or a partition pin
(``make check-launch-vt``: 0 of 143, 154 and 4).

.. code-block:: text

   SLACK func_1100 slow setup wns     13.1 ps  tns        0.0 ps  failing 0  s_bin3_tuser[6] -> u_ingest.check_valid$_SDFF_PP0_/D
   LIST func_1100 slow  loop  594.2 ps  slack   55.8 ps to the bound of 650 ps,  314.8 ps to the period of 909 ps
   CLOCK clk      slow  29977 sinks  insertion   537.7 ps  earliest   453.6 ps  window   45.3 ps
   LIST func_1100 slow  loop  719.0 ps  slack   81.0 ps to the bound of 800 ps,  190.0 ps to the period of 909 ps  (revision B)

The other own checks also passed on these layouts: SLVT at 0.4% of the
top's cells, 6.1% of a slice's and 13.5% of the tracker's (5.9% of the
block), LVT at 0.4%, 5.4% and 7.3% (4.8%); the partitions routed at 51.5%
(slice) and 51.6% (tracker), with channels of 10.8 um and an outline of
190.0 x 359.6 um, 1.89 times as tall as wide; every spare of each placed
layout in its final layout; the scan chains shifted through every
chain; the control outputs defined after reset; every level's views in
falling order of corner, the 1.0 GHz views of both tops included. The
tracker's list update read 599.2 ps at global routing in both modes
(``make list-slack``).

.. code-block:: text

   block                   136032    8088    6473  121471    5.9%        17         0
   ok    utilization: 51.5% of the core less macros, routed plan 52% within 1 point
   ok    outline: 190.0 x 359.6 um, 1.89 times as tall as wide, plan 1.6 to 2.4
   LIST func_1100 slow  loop  599.2 ps  slack   50.8 ps to the bound of 650 ps,  309.8 ps to the period of 909 ps

The partitions' minimum input delay of 0 ps was read against the flat
hold paths. 694 of a slice's 1,560 hold cells sit behind its input ports
(``make hold-classes-srs_slice HOLD_STAGE=6_final``), and with them the
flat hold slack at FF on the paths into the slices is at least 62.2 ps
from the tracker and 128.4 ps from the top's registers, but 25.0 ps from
the top's bin inputs, whose own minimum is 0 ps and which reach the
slices' bin registers through the top's wires alone. The budget was left
at 0 ps, since a later minimum would free only the paths from registers,
and a hold margin traded for cells is not needed at 733 of 1,000.

The top's hold cells fell from 971 to 733, 633 of them delay cells. By the
start and end of their chains at FF they are 398 from s_binK_tdata into
the slices' bin registers, 166 on scan paths, 76 from the other bin
inputs, 54 from s_qry_tdata, 2 from the slices' results into u_gather
(357 in release 1.2) and 37 others.

Power at 1.1 GHz is the sign-off command's: 92.71 mW for the block, 20.58
mW a slice, 5.21 mW for the tracker and 5.18 mW for the top's own cells;
revision B's block 92.73 mW. The 1.0 GHz figure is the project's own run of
the same workload at 1000 ps (``make power-own POWER_MODE=func``), which on
release 1.2's layouts agreed with the sign-off command within 0.13% at each
level, at both periods: 86.44 mW for the block, 19.18 mW a slice, 4.93 mW for the
tracker and 4.78 mW for the top's own cells. The own run at 909 ps read
92.70 mW for the block, against the sign-off command's 92.71 mW.

.. code-block:: text

   srs_slice         9.909      3.943      0.532      3.395      4.800      5.250      2.961      2.778      0.000     19.184
   edinal_srs        2.864      1.908      0.005      0.000      0.000      1.430      2.108      1.240     81.665     86.443

CI passed with HOME unset on a clean clone of commit c03016a in 1,025 s,
pinned to 7 cores beside other runs. Its first run on this change failed
in the gate report's bad case, which the new grade check refused for its
60 ps clock; that case now states its own period.

5. Not run, and weaknesses
==========================

``make signoff`` on a clean checkout of the release commit was not run, so
release 1.3 is not released yet (pending row clean_rebuild). The tracker's
layout of this run was built before the routed slew step was added; the
step swapped nothing in the tops', and whether it leaves the tracker as it
is will show in the clean rebuild. The rule that the top's channel buffers
stay RVT where their hold at FF is within 10 ps was not checked on its own.
The port traces were not compared again, since no RTL changed. The
partitions' worst setup paths are their port paths, +12.4 ps in a slice in
both grades. Revision B's held route keeps the base wiring only of nets
that reach above M4, so M5 and V4 still differ.
