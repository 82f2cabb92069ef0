.. ===========================================================================
.. 22-release-1-2.rst    spare cells and revision B in metal, release 1.2
.. ===========================================================================

==========================================================
Run 22: Spare Cells and Revision B in Metal (Release 1.2)
==========================================================

1. Cause
========

In release 1.1 revision B is a placement ECO of the routed tracker, with
147 cells added (run 20), so the two revisions differ in every layer of the
tracker and need two full mask sets. No level held a spare cell. Release
1.2 puts spare cells into the base layers of every level and builds
revision B from the tracker's spares by a change of metal and via layers
only. The top's locked limits gained the goal of at most 104 mW for the
block at TT on the workload, copied unchanged before any other change.

The sign-off command's closing guide was read again before routing. Its
notes on spares (a dont_touch spare flip-flop stops the tree builder), on
the metal-only ECO and on holding other wires by special nets were taken
into sections 2.1 and 2.4. Its corrected note on timing views, one corner
a session, already holds in flow/scripts/write_views.tcl. No pending row
begins with 'tool:', so none was tried again.

2. Changes
==========

2.1 Spare cells
---------------

flow/scripts/spares.tcl runs after global placement, ahead of the scan
stitch (flow/scripts/global_place_post.tcl). It makes clusters of 17 RVT
cells at 2% of the level's logic cells on an even grid over the core or
the top's fences, and in the tracker a list field of 412 SLVT cells at the
centre of the list-update cone. Section 13 of the specification gives the
mix and the rules. The spare flip-flops hang on the clock port and are
stitched into the chains, and are held by dont_touch only once the tree
is built (flow/scripts/cts_post.tcl). Recovery at placement and the
threshold swaps after routing leave spares out by name. The partitions'
outlines are sized with the spare area at 52%.

The spare report counts every level's spares from its placed and final
DEF (``make spare-report``). Its bad case, a final DEF that loses one spare
and moves another, fails on both (``make selftest-spare-report``).

.. code-block:: text

   Total                     650      650      416      234        0        0
   PASS srs_tracker_rev_b: every spare of the placed DEF is in the final DEF, in place
   spare_bad_missing: failed on its missing and moved spare, as it should

2.2 The top's spare flip-flops
------------------------------

The trunk script groups the top's registers by name, so the spare
flip-flops got a branch of their own. With one branch over both fences
the tree builder left 62.4 ps of skew inside it (CTS-0912), and the first
layout failed the sign-off command's port skew (spare_g0_ff_b 100.3 ps
early at SS) and the project's clock window (106.9 ps). The branch was
also missing from cts_top.tcl's balanced list. Each fence's spares now get
a branch of their own, balanced with the others.

.. code-block:: text

   clk_spare_top_ingest slow  493.6 ps, fast  273.6 ps, 11 delay buffers
   clk_spare_top_logic slow  502.0 ps, fast  268.2 ps, 10 delay buffers
   CLOCK clk      slow  29969 sinks  insertion   553.9 ps  earliest   462.5 ps  window   51.9 ps

2.3 Revision B from spares
--------------------------

The cone patch of release 1.1 (eco/cone_patch.py) is mapped onto the
spare kinds by synthesis of its logic alone (eco/spare_patch.py,
tools/synth_patch.tcl), timed by the base's arrival and required times at
its ports (eco/patch_timing.tcl). eco/eco_spares.tcl gives each cell to the
nearest free spare of its kind: list cells first and from the list field,
then the MARGIN flip-flops next to the list cells that read them, then the
rest. Each MARGIN bit is a spare flip-flop (spare_g12_ff_a and _b), whose
QN keeps its scan net and whose D leaves its tie for the hold select and
reset. The 145 patch cells became 221 spare gates and 2 spare flip-flops,
3 base pins moved, and 337 nets were routed again. No cell was added,
removed, moved or resized.

This was tried on the first routed 1.2 tracker, before its outline was
fixed, and the base was changed twice. The list update's setup slack at SS
against the period is given in the following table (the sign-off bound is
800 ps, so at least 200 ps is needed).

===  ==========================================================  ===========
Try  Base and mapping                                            List update
===  ==========================================================  ===========
1    list field of 363 x1 cells; mapping with no port times       37.6 ps
2    field of 412 cells with x2 and x3 drives; mapping timed by   11.6 ps
     the base's port times
3    base list update repaired to 650 ps and bin_qualifies'       218.7 ps
     fan-out to 300 ps at layout
===  ==========================================================  ===========

In tries 1 and 2 the margin's enable gate, which takes bin_qualifies'
place, drove the base's slow fan-out of that register to every tap (INVx2
of fan-out 17, INVx1 at 117 ps of slew, AND2x6 of fan-out 55), 383 ps after
the patch. The base repaired that fan-out only once a bound asked for it.

2.4 Wires held
--------------

The router, given the changed nets on the routed database, also moved
other nets, and its result changed M2 to M6 and V1 to V5. eco/held_route.py
makes every other net special with its own shapes in a scratch DEF, the
router routes only the changed nets, and their wiring is spliced back into
the patched DEF, every other line of which stays byte for byte
(eco/held.mk, eco/held_route.tcl). On M2 to M4 alone the list update first
fell to 178.5 ps. Two changes of the mapping and the assignment gained it
back: the patch reads ahead of four weak base inverters (INVxp33 at 148 ps),
and list cells take a spare of the same kind in another drive before they
leave the list field, since six INVx2 had gone to distant clusters.

===================================  ===========  ===========  ======
Route of the changed nets            List update  Worst setup  Layers
===================================  ===========  ===========  ======
router on the database, M2 to M6     218.7 ps     +11.9 ps     10
held, M2 to M4                       178.5 ps     -21.5 ps     -
held, M2 to M5                       194.9 ps     -5.1 ps      -
held, M2 to M4, weak inverters       230.0 ps     -10.0 ps     -
held, M2 to M4, assignment as above  267.4 ps     +11.9 ps     10
===================================  ===========  ===========  ======

The router drew no wire above M4, but 18 of the 337 changed nets had M5 or
M6 wires in the base, which go with their nets. The layers whose shapes
differ between the revisions' tracker GDS are therefore M2 to M6 and V1 to
V5 (eco/layer_diff.py). Every base layer, V0 and M1 are the same, and so
are M7 to M9, which the tracker does not use.

.. code-block:: text

   M5 (50/0)                    2.349792      0  differs
   M6 (60/0)                    1.472064      0  differs
   V0 (18/0)                    0.000000      0  same
   differing layers: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5

2.5 The SRAM gate's test enable
-------------------------------

The tracker's survivor, the SRAM clock gate's test enable inverted, is now
seen by a checker bound to both SRAM models (tests/checks/sram_clock_gate.sv)
that fails a run when a memory is clocked on a cycle on which neither
ce_in nor scan_en was high. It runs as an extra bench of the tracker and of
revision B, which counts for mutants but not at a release. The locked
bench is unchanged.

.. code-block:: text

   BENCH FAIL edinal_srs_tb.dut.u_list_ram.u_macro.u_clock_check fakeram7_64x256 at 1.5 ns: edge on an idle cycle, with ce_in and scan_en low
   mutants: 7 caught, edinal_srs_tb.test=empty_user (all 28 of 30, control 17 of 20)

3. Results
==========

The routed layouts of run 22 are drawn in runs/images/srs_slice_final.png,
srs_tracker_final.png, edinal_srs_final.png and
srs_tracker_rev_b_final.png; srs_tracker_rev_b_spares.png shows revision
B's tracker with the spares that it uses in red and the free ones in blue
(``make picture-spares-srs_tracker_rev_b``). The placed pictures were not
drawn again and stand for run 21.


Every level of both revisions was signed off at the release bars, one
whole run at a time, after the figures were recorded in runs/signoff.csv by
partial runs of their own (the sign-off command refuses ``--release``
together with ``--record``). The verdicts are given in the following table.

==================  ==============================================  =========
Level               Verdict at the release bars                     Checks
==================  ==============================================  =========
srs_slice           SIGNOFF PASS                                    29
srs_tracker         SIGNOFF PASS                                    29
edinal_srs          SIGNOFF PASS, DRC and LVS included              31
srs_tracker_rev_b   SIGNOFF PASS, frozen with base layers kept      30
edinal_srs_rev_b    SIGNOFF PASS, DRC and LVS included              31
==================  ==============================================  =========

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        2 of 2 items passed
   figures: ... eco_cells=0
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 337
   SIGNOFF PASS srs_tracker_rev_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen table of revision B keeps base layers, clock tree, pins, pin
order, outline and ports against the base's final layout, and passed with
no exception: a used spare is the same cell in the same place, so it needs
none. The structure and equivalence checks passed with the spares in and
no entry for them. Revision B's top has no frozen table of its own: its
layout is the base top's final DEF itself, and the sign-off command refuses
a table whose start is the final layout (``error run: frozen.start is the
final layout itself``), so the tracker's table holds the change. The
layer diff could not compare the two tops' GDS, since it stops on layer
31/0, which its table of the kit's layers lacks. The figures of the levels are given in the following
table.

==========================  ==========  ===========  ==========  ==========
Figure                      srs_slice   srs_tracker  rev. B      edinal_srs
==========================  ==========  ===========  ==========  ==========
setup at SS                 +7.4 ps     +25.8 ps     +25.6 ps    +37.4 ps
hold, worst of SS and FF    +8.6 ps     +2.7 ps      +2.5 ps     +9.4 ps
list update at SS           -           374.2 ps     267.4 ps    377.9 ps
die                         11,031 um2  5,626 um2    5,626 um2   67,930 um2
utilization, routed         51.7%       51.8%        51.8%       -
spares                      425         650          650         323
power at TT                 19.00 mW    4.94 mW      4.96 mW     85.7 mW
static drop                 0.41%       0.12%        0.12%       1.28%
mutants, all / control      29 / 16     27 / 17      26 / 17     28 / 20
==========================  ==========  ===========  ==========  ==========

The list update of the base tracker is read at global routing against the
period (``make list-slack``), that of revision B on its final layout
(``make eco-timing-srs_tracker``), and the top's in flat timing. The top's
power is the block's, partitions included. The spares cost about 0.23 mW
of it, mostly the clock of their flip-flops (spare report). The mutant
figures are those of each level's own bench. With the SRAM clock check's
extra bench the tracker catches 28 of 30.

The project's own checks that end ``make signoff`` were run to the end on
the 1.2 layouts, which closes the row left from release 1.1: flat timing
in both modes with no violation, the clock tree (window 51.9 ps, latest
sink 553.9 ps, partitions within 28.4 ps, port registers within 22.0 ps at
SS and 16.3 ps at FF, spare flip-flops included), SLVT share (block 5.3%,
tracker 13.4%), the four-state reset, the scan shift through every chain
(the spare flip-flops in them), the timing views by corner, the floorplan
(channels 10.8 um, outline 1.88) and the list update. The top holds 971
hold buffers, 894 of them delay cells, against the 1,000 allowed.

CI, with its steps side by side in five lanes, passed with HOME unset on a
clean clone in 1,071 s, pinned to 7 cores while other runs took the rest,
and on a clean clone of commit 0022715 in 595 s with the machine idle.

4. Not Run or Open
==================

* ``make signoff`` on a clean checkout of the release commit was not run,
  so the release is not yet shown to rebuild from nothing (pending row
  clean_rebuild_1_2). Every layout was built from committed files in the
  working build folder.
* The metal-only change redraws every wire of a net whose pins change.
  18 of its 337 nets had M5 or M6 wires in the base, so those masks change
  although the router drew nothing above M4. Keeping the unchanged
  segments of such nets would hold M5, M6, V4 and V5.
* The hold and reset of each MARGIN bit were mapped onto OAI22 spares of
  the nearest clusters with free ones, about 20 um from its flip-flop, not
  onto one cluster.
* The base tracker's hold slack is thin (+2.7 ps, +2.5 ps in revision B),
  and the top's hold buffers (971) are close to their limit of 1,000.
* Weaknesses listed: power rests on typical SRAM views; the sign-off
  command's DRC reads a sample of the top's windows; the SRAM clock check
  counts for mutants only as an extra bench, since the locked bench is
  unchanged.
