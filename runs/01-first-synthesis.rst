.. ===========================================================================
.. 01-first-synthesis.rst    first synthesis of every level
.. ===========================================================================

======================================
Run 01: First Synthesis of Every Level
======================================

1. Run
======

Every level was synthesized at the slow corner (SS, 1.0 ns, RVT with LVT
and SLVT allowed) from the RTL of commit 18f8732, with NUM_MACS = 4, the
partitions as black boxes at the top, registers kept by name and plain
flip-flops mapped to DFFHQN so that each has a scan twin. The cell counts
are given in the following table, each without buffers and ties.

==================  ========  ===========  ==========  =======  ========
Level               Planned   Synthesized  Registers   SLVT     Slack
==================  ========  ===========  ==========  =======  ========
srs_slice (x4)      23,000    22,853       5,761       4.7%     +4 ps
srs_tracker         18,000    11,615       1,958       8.2%     +1 ps
edinal_srs (own)    12,000    14,555       4,774       0.4%     +2 ps
block               122,000   117,582
==================  ========  ===========  ==========  =======  ========

The slack is the synthesis tool's estimate with wires, buffers and the
clock tree counted. With ideal clocks and unbuffered wires it reads -53,
-39 and -99 ps, on high-fanout nets that placement buffers.

2. NUM_MACS
===========

The block lands at 117,582 cells against the planned 122,000, so the
setting of 4 comes nearest the plan. A fifth multiply-accumulate would add
about 1,500 cells per slice and would need a second gain bank read in every
cycle, a period of 13 cycles and another merge schedule (the
specification, section 5.4). NUM_MACS stays at 4.

3. Levels off their estimate
============================

The tracker is 6,400 cells under its estimate. Its list loop, merge engine
and twiddle generator hold 1,958 registers against about 5,800 in a slice,
and the merge engine reuses its pipeline registers for the list word
instead of a 256-bit write register. No logic is added to reach the size.
The top is 2,600 cells over, of which the twelve-beat output buffer takes
about 6,900 cells (the specification, section 2.7).

4. Not checked
==============

Timing here is the synthesis estimate only. The SLVT share of each level is
reported by synthesis and is not yet checked by a script of the project.
