.. ===========================================================================
.. 19-clock-gating.rst    gated layouts of release 1.1, the loop's closure
.. ===========================================================================

==============================================
Run 19: Clock Gating, Layouts and Their Misses
==============================================

1. Cause
========

Run 18 found that the SRAMs' clock pins and the registers that hold their
value draw most of release 1.0's 139.2 mW, and that gating could reach
about 52 mW of it. Release 1.1 therefore puts a clock gate in front of
each SRAM (commit cd4522f) and lets synthesis turn register load enables
of four bits or more into gates (commit cf91a0d). This run took the gated
netlists through every layout stage, several times, and records each miss
that a run showed and the fix that followed. The layouts that closed are
those of run 20.

2. Synthesis
============

The gates replace the load multiplexers of the gated registers, so each
level's netlist shrank. The counts are given in the following table.

===========  ================  ================  ===========  ==============
Level        Cells, 1.0        Cells, 1.1        Gates        Gated bits
===========  ================  ================  ===========  ==============
srs_slice    22,856            19,554            286 + 4      3,130
srs_tracker  11,782            11,046            72 + 1       820
edinal_srs   17,457            10,140            374          4,257
===========  ================  ================  ===========  ==============

The second count of gates is those of the SRAMs, which the RTL places.
Each netlist is proved equal to its RTL with the gates taken as enables.

3. First Layouts
================

The first gated partitions met timing with the stock flow and scripts of
release 1.0, and their power fell at once, as given in the following
table (sign-off command, TT, workload run, partial runs on the layouts of
05:09 and 05:30).

===========  ==========  ==========  ==============  ==============
Level        1.0         1.1 trial   Setup at SS     Hold
===========  ==========  ==========  ==============  ==============
srs_slice    30.3 mW     18.95 mW    +22.2 ps        +9.4 ps
srs_tracker  8.4 mW      4.96 mW     +23.6 ps        +8.7 ps
===========  ==========  ==========  ==============  ==============

The top did not close as it stood, for the reasons of section 4.

4. Misses and Fixes
===================

4.1 Gated registers at the top
------------------------------

At the top the clock trunk hands the tree builder only the group nets, and
what lies behind a gate is then not balanced against the rest. The
register slave's gated flops took their clock 127 ps after its ungated
ones at SS, and the top needed 1,277 hold buffers at the tree, 1,412 with
those of global routing, against 1,000 allowed.

.. code-block:: text

   Clock axil_clk
    571.13 source latency u_axil_slave.req_wdata[15]$_DFFE_PP_/CLK ^
   -444.77 target latency u_axil_reset.u_sync.stage2$_DFF_P_/CLK ^

Each register group now gets a second branch for its gates
(clock_trunk_top.tcl), and cts_top.tcl balances it with delay buffers as
any other branch. The branches then lay within 458 to 487 ps, but the hold
buffers rose to 1,647, 633 of them on out_buffer's scan inputs: the chains
stepped from one gate's leaf tree to another's, and each step carried the
skew of two small trees into a path of one clock-to-output. The chains now
keep the flops of one gate together (scan_stitch.tcl), and the top took
579 and 117 hold buffers in that run.

4.2 Threshold swaps timed without wires
---------------------------------------

The swap stage after routing read the extraction but timed without it,
since extracted parasitics reach the timer only through a SPEF file. It
swapped 1,312 of the slice's cells to RVT, and the sign-off command read
setup at -71.2 ps in the slice and -100.7 ps in the tracker:

.. code-block:: text

   fail setup/func/SS: -0.10073 ns (at least 0), u_merge.tap_age[0]$_DFFE_PP_/QN
        to u_merge.free_rank[23]$_DFF_P_/D; 48 of 4239 endpoints miss

The stage now writes and reads the SPEF, swaps only where the extracted
slack allows, and the tracker passed at +25.6 ps with 314 swaps.

4.3 List update
---------------

On the gated tracker the list update kept 238.7 ps against the period at
the final stage, under the 241 ps that revision B needs (review finding
PR-1). The layout now repairs the loop to 750 ps, 50 ps inside the bound
that sign-off reads, and the list update kept 275.5 ps at global routing.
Revision B's ECO restores the 800 ps bound for itself.

4.4 Port registers
------------------

The project's clock-window script found a port register 38.2 ps from the
mean of all port registers, over 30 ps: out_buffer's count, behind a gate
of three flops that has no tree of its own. A gate whose registers come
16 ps or more ahead of the target now gets delay buffers at its clock pin
(cts_top.tcl). Two gates took one each, and the largest offset fell to
21.6 ps.

4.5 Outline and recovery
------------------------

The gated slice grew 12% from its scan netlist to routing and routed at
52.9% at a growth of 1.10, so its outline is sized at 1.12 (review
finding PR-3). Recovery at placement (recover_place.tcl) was taken back
whole by the repair at a share of 50 and again at 100: synthesis leaves
no buffer and no cell larger than its paths need, so it has nothing to
take, and the threshold swaps after routing do the recovery.

4.6 Slice drop and setup
------------------------

The slice of the layouts of 06:44 failed the drop limit and missed setup
by 0.6 ps on an input path:

.. code-block:: text

   fail drop/VSS: 1.136 % (at most 1), 7.95 mV at clkbuf_3_5__f_clk (137.7, 45.9)
   fail setup/func/SS: -0.000603 ns (at least 0), tw_re[78] to u_macs.tw_re_q[78]$_DFFE_PP_/D

The clock buffer stands at the start of a row beside a memory's halo,
whose first M5 strap lay at the row's very end, too narrow for a via, so
its rails ran 5 um to the next strap. The partitions' M5 straps now stand
every 2.7 um, and repair keeps 10 ps of setup in hand.

4.7 Bin inputs at the top
-------------------------

With the slices' bin register gated, sign-off read slice 3's bin inputs
9.8 ps short of hold at FF on 92 endpoints, where the top's repair had left
10 ps by its own timing:

.. code-block:: text

   fail hold/func/FF: -0.009799 ns (at least 0), s_bin3_tdata[114] to u_slice3/bin_tdata[114];
        92 of 11506 endpoints miss

The register loads in 60% of the workload's cycles, and its gate put a
gate and a leaf tree into the slice's hold requirement at those pins
(87.4 ps in its fast view). It now stays ungated (commit 4db8f8f), and the
miss fell to 3.1 ps on 67 endpoints of slice 0. The top's layout then holds
the bin inputs 6 ps beyond their minimum delay (LAYOUT_BIN_HOLD); at 20 ps
its tree stage took 1,752 hold buffers, and that setting was dropped.

4.8 Slices 1 and 2 late at the top
----------------------------------

On that layout the clock-window script read a slice 1 port register
42.7 ps from the mean of the port registers: the branches to slices 1 and
2 took one delay buffer of 33 ps for a shortfall of 12 ps, and came 21 ps
late. cts_top.tcl now takes out a delay buffer that leaves a branch
farther past the target than it was short of it. The slices' branches then
lay within 484.0 to 493.6 ps at SS.

5. Not Checked Here
===================

The figures of this record come from partial sign-off runs (``--only``)
and the project's own scripts on intermediate layouts; none of these
layouts was signed off whole. Run 20 gives the closing figures.
