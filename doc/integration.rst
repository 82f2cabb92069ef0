.. ===========================================================================
.. integration.rst    Edinal-SRS chip integration datasheet
.. ===========================================================================

=============================
Edinal-SRS Chip Integration
=============================

1. Block
========

Edinal-SRS (cell edinal_srs) is a hard block that compresses and tracks the
uplink SRS channel of one 100 MHz, 32-port carrier. It is built in ASAP7 as
one layout for a 909 ps core clock and sold in two speed grades, 1.0 GHz and
1.1 GHz (section 3). The channel estimator is placed adjacent on its west
side and drives the four bin streams. The precoder search lies farther away
to the east and takes the channel stream.

The physical figures are given in the following table. They come from the
layouts of release 1.7 (run 27; records in runs/).

=========================  ==================================================
Item                       Value
=========================  ==================================================
outline                    190.03 x 359.64 um, 68,341 um2
partitions                 four srs_slice (179.98 x 61.83 um) and one
                           srs_tracker (95.80 x 58.86 um), hard macros
synthesized cells          102,811, with 1,568 clock gates
spare cells                2,724 in the base layers (section 10)
SRAM macros                16 fakeram_256x64 in the slices, 1 fakeram7_64x256
                           in the tracker, each behind its own clock gate
partition utilization      slice 51.5%, tracker 51.6% routed, spares counted
signal layers              M1 to M7 (partitions M1 to M6)
supply layers              M1 to M9, pins on M9
=========================  ==================================================

2. Views
========

``make handoff`` builds the hand-off set of every level of both revisions
in build/handoff/ from the routed layouts (revision B in the folders
srs_tracker_rev_b and edinal_srs_rev_b), with a SHA256SUMS file. The GDS
writer stamps each file with its time of writing, so GDS_CONTENT_MD5 gives
a digest with those dates cleared, which stays the same over rebuilds of
one layout. The views are given in the following table.

=============  ========  =======================================================
View           Format    Contents
=============  ========  =======================================================
layout         GDS       the routed block, partitions and cells merged
abstract       LEF       outline, pins and routing blockages
timing         Liberty   SS (0.63 V, 100 C), TT and FF, each written in a
                         session of its own corner, partitions by their views
                         of the same corner; the top's for each grade,
                         edinal_srs_CORNER.lib (1.1 GHz) and
                         edinal_srs_1000_CORNER.lib (1.0 GHz)
netlist        Verilog   gate-level netlist of the routed block
parasitics     SPEF      extracted, one file per corner; the kit has one set
                         of extraction rules, so the three agree
constraints    SDC       func and shift; func at 909 ps with CLK_PERIOD_PS=909
=============  ========  =======================================================

The two grades' timing views differ only in their library names, since a
timing model holds the block's arcs, which do not depend on the period.
The top's LEF and Liberty of each revision are also committed, in handoff/,
and the sign-off command holds them to the rebuilt ones. In every level's
views each clock-to-output and clock-tree arc falls from SS to TT to FF,
with the FF delay at 0.53 to 0.55 of the SS one in the median
(``make check-view-corners``, run 17).
The SRAM macros have typical Liberty views only, so timing through them is
an estimate.

3. Clocks
=========

The block is signed off in two speed grades of one layout, at the same
corner, voltage, OCV and uncertainty. The clocks of each grade are listed
in the following table.

==========  =========  =========  ===============================================
Clock       1.0 GHz    1.1 GHz    Source
==========  =========  =========  ===============================================
clk         1000 ps    909 ps     core clock, pin at the middle of the south edge
axil_clk    2000 ps    1818 ps    divided outside the block from the source of clk
==========  =========  =========  ===============================================

The grades are the modes func and func_1100 of the constraints, which read
one file with the grade's period (CLK_PERIOD_PS, 1000 or 909; without it
the file times the 1.0 GHz grade). axil_clk rises on every other rising
edge of clk and must be delivered with that phase, so that each of its
rising edges coincides with a rising edge of clk at the pins. At the pins,
axil_clk may arrive at most 38.7 ps before and 48.0 ps after the edge of
clk, in both grades. These are the smallest hold slacks of the paths
between the two clocks, at FF (setup at SS leaves 190.0 ps or more in the
1.1 GHz grade), from flat timing of release 1.7's layouts (run 27,
``make flat-timing-func flat-timing-func_1100``). The layout repairs hold
on these paths to 20 ps more than elsewhere. The early side is 2.2 ps
narrower than release 1.6's 40.9 ps.
The Liberty views have no arc that relates the two clocks, so the chip's
timing does not check this offset. The block
times every path between the two clocks at one period of clk, with no
false path. In the shift mode both clocks run at 100 MHz.

The block's own tree is a placed trunk with one arrival target for every
branch, and each register group's clock gates take a branch of their own.
The mean arrival at the port registers, read by the project's clock-window
script on the routed levels (run 27), is given in the following table. The
tree is the same in both grades.

==========  ===========  ===========
Clock       SS           FF
==========  ===========  ===========
clk         474.1 ps     265.0 ps
axil_clk    487.3 ps     260.7 ps
==========  ===========  ===========

Over all 30,094 sinks at SS, spare flip-flops included, the script reads
the latest at 548.2 ps and one window of 56.9 ps. The port registers lie
within 28.6 ps of their mean at SS and within 22.8 ps at FF (run 27). The top's spare
flip-flops hang on a branch of their own in each fence. The Liberty views
carry the insertion, so the chip's tree balances against the views.

The block holds 1,568 integrated clock gates (ICGx2_ASAP7_75t_R): 279 in
each slice, 4 of them for the SRAMs, 73 in the tracker, 1 for its SRAM,
and 379 in the top. A gate clocks a median of 11 to 12 registers and adds
a median of 61 ps of insertion (gate and leaf tree), which the trees
balance (``make gate-report``, run 20). Every gate's test enable is
scan_en, so in the shift mode every gate is open. A gated register holds
the value that an ungated one would, so no port sees the gates.

4. Resets
=========

Both reset pins are asynchronous and active low. Assertion and release each
pass a two-flop synchronizer inside the block, so port outputs change only
from clocked registers and the neighbours can keep running. The clock of a
domain must run while its reset is low. From the third edge that samples
the pin low, the valid and ready outputs of the ports are held low. The
sequence is given in the specification, section 4.2.

The minimum reset lengths are given in the following table.

=============  ==========  ========================
Pin            Domain      Minimum low time
=============  ==========  ========================
rst_n          clk         8 clk cycles
axil_rst_n     axil_clk    4 axil_clk cycles
=============  ==========  ========================

The reset pins are timed by set_max_delay of one period of their clock
from the pin to the first synchronizer stage, and hold is not checked.

5. Port Budgets
===============

Delays are given against the named clock at the block's pins, from the
mean arrival at the port registers. The budgets are in ps and are the same
in both speed grades, so a neighbouring block that meets them at 1.0 GHz
meets them at 1.1 GHz, while its own paths lose 91 ps of each clk period
(182 ps of each axil_clk period). The budgets and the registers behind each
port are given in the following table.

==========  ========  ===========  ============  ======  ==================================
Interface   Clock     Input delay  Output delay  Load    Registers behind the port
==========  ========  ===========  ============  ======  ==================================
s_bin*      clk       400 ps       400 ps        5 fF    tdata: each slice's bin input
                                                         registers; tuser, tvalid, tlast:
                                                         the top's ingest; tready: ingest
s_qry_*     clk       450 ps       450 ps        5 fF    the top's query registers
m_chn_*     clk       500 ps       500 ps        10 fF   the top's output buffer
s_axil_*    axil_clk  900 ps       900 ps        5 fF    the register slave
scan_*      clk       500 ps       500 ps        5 fF    heads and tails of chains 0 to 10
scan_*      axil_clk  900 ps       900 ps        5 fF    head and tail of chain 11
==========  ========  ===========  ============  ======  ==================================

Inputs are driven by BUFx4_ASAP7_75t_R in the budgets. Every input has a
minimum input delay of 0 from the mean arrival, and the block pads its own
hold behind the port. Inside the block, the port buffers sit in a strip of
about 5 um along each die edge.

6. Pins
=======

The pins by edge and layer are given in the following table.

=======  =====  =====  ==========================================================
Edge     Layer  Pins   Contents
=======  =====  =====  ==========================================================
west     M4     580    s_bin0 to s_bin3 (139 each), each beside its own slice;
                       scan_in and scan_out (24), beside their partitions
east     M4     246    m_chn (212) and s_qry (34), beside the top's logic
north    M5     112    s_axil, over the top's logic
south    M5     5      clk, axil_clk, rst_n, axil_rst_n and scan_en, mid-edge
=======  =====  =====  ==========================================================

7. Power
========

The supply pins lie on M9 under a bump grid. Each rail's bumps are 38 um
apart in both directions, VDD and VSS offset by half a pitch, and each
bump's pad of 19 um lands on the rail's M9 straps under it: 45 bumps for
each rail, 279 pin shapes for each. M9 carries a VDD and VSS pair every
3 um (0.5 um straps, 1.0 um apart), M8 pairs every 5.4 um, and stacks from
M6 to M9 feed each partition's M6 rails every 3 um.

The power and drop figures are given in the following table, at TT on the
workload of the testbench, which runs at the grade's period. The sign-off
command measures power in the 1.1 GHz grade; the 1.0 GHz figures are the
project's own run of the same workload at 1000 ps (``make power-own
POWER_MODE=func``), which agreed with the sign-off command within 0.2% on
release 1.2's layouts at both periods. The power rests on the SRAMs'
typical-only views and is an estimate.

=========================  ==================  ==================  ==================  ==================
Item                       1.5, 1.1 GHz (25)   1.5, 1.0 GHz (25)   Release 1.2 (22)    Release 1.0 (16)
=========================  ==================  ==================  ==================  ==================
block total                92.84 mW            86.56 mW            85.7 mW             139.2 mW
each slice                 20.58 mW            19.18 mW            19.0 mW             30.3 mW
tracker                    5.21 mW             4.93 mW             4.94 mW             8.41 mW
top's own cells            5.32 mW             4.90 mW             4.8 mW              9.7 mW
drop in a slice            0.31%               -                   0.41%               0.74%
drop in the tracker        0.11%               -                   0.12%               0.25%
drop at the top            1.40%               -                   1.28%               1.90% VDD,
                                                                                       1.38% VSS
=========================  ==================  ==================  ==================  ==================

The specification allows 3% per rail inside the block, with the chip's
grid to the bumps outside it. fakeram_256x64 counts 1.2 mW and
fakeram7_64x256 2.0 mW in the drop analysis.

8. Scan
=======

The block has twelve scan chains on scan_in[11:0] and scan_out[11:0], with
scan_en as the shift enable. In the shift mode scan_en is high and both
clocks run at 100 MHz. ASAP7's scan flip-flop has only an inverted output,
so a chain inverts once per flip-flop. The chains are given in the
following table.

=======  ======================================  ==========================
Chain    Registers                               Length
=======  ======================================  ==========================
2k       slice k, first chain                    2,905 flip-flops
2k+1     slice k, second chain                   2,906 flip-flops
8, 9     tracker                                 993 each, in both
                                                 revisions
10       top, clk domain                         4,839 flip-flops
11       top, axil_clk domain                    90 flip-flops
=======  ======================================  ==========================

The project's scan check shifts a pattern through every chain of the
routed netlists, 17,130 of whose flip-flops lie behind clock gates, and
checks that every gate's test enable comes from scan_en (run 27). The
spare flip-flops are in the chains, D tied low.

9. Revisions
============

Two revisions ship. They share their base layers and differ only in the
tracker's metal and via layers, as given in the following table.

===============  ==================================  ===================================
Item             Base                                Revision B
===============  ==================================  ===================================
TRK_CTRL[5:4]    reserved, reads 0                   MARGIN: a new bin displaces the
                                                     weakest entry only above its power
                                                     plus 0, 1/8, 1/4 or 1/2 of it
tracker layout   build/srs_tracker/layout            build/srs_tracker_rev_b/layout, the
                                                     base's cells with 238 spares
                                                     rewired; only M2 to M5 and V1 to
                                                     V4 differ
top layout       build/edinal_srs/layout             the base's, its GDS merged with
                                                     the revision B tracker
top views        handoff/base                        handoff/rev_b
pins, outline,   identical                           identical
clock tree
scan chains      8, 9: 993 each                      the same; MARGIN is two spare
                                                     flip-flops already in them
===============  ==================================  ===================================

A revision is selected by the GDS and views that the chip takes. From the
repository, the base is built by ``make layouts`` and revision B by ``make
eco-srs_tracker eco-edinal_srs``; ``REVISION=B`` selects revision B's RTL
and testbench for the bench and synthesis targets. With MARGIN at 0,
revision B behaves as the base at every port in every cycle.

10. Spare Cells and Metal-Only Changes
======================================

Every level carries spare cells in its base layers: clusters of 17 RVT
cells (inverters and buffers in two drives, NAND2, NOR2, AOI22, OAI22,
AO22, XOR2, XNOR2, a full adder, a majority gate, two scan flip-flops and a
tie pair) at 2% of the level's logic cells, and in the tracker a list field
of SLVT cells beside the list update. Their mix, cost and placement are
given in section 13 of the Edinal-SRS Specification. A spare gate has its
inputs on its cluster's TIELO and its output open. A spare flip-flop hangs
on an ungated clock leaf, sits in a scan chain and has D tied low.

A later change is made in the metal and via layers as follows. Its inputs
are the routed base layout, the changed RTL as a patch of rtl/, and the
synthesized netlist of that RTL. Revision B is built so by ``make
eco-srs_tracker``, and a later change can use the same steps with its own
patch.

1. ``make eco-patch-srs_tracker`` finds the cells that the change needs,
   from the new netlist against the base layout (eco/cone_patch.py).
2. eco/spare_patch.py maps that logic onto the spare kinds, timed by the
   base's arrival and required times at its ports (eco/patch_timing.tcl).
3. eco/eco_spares.tcl gives each cell to the nearest free spare of its kind,
   the list update first and from the list field, rewires the spares and
   the base pins that move, and writes the patched DEF with the nets whose
   pins changed left open, with the map of patch cells to spares
   (spare_map.txt) and the list of those nets (eco_nets.txt).
4. ``make held-route`` (eco/held_route.py, eco/held_route.tcl) routes only
   those nets, on M2 to M4 by default (ECO_HELD_TOP), with every other
   wire held as special wiring, and splices their wires back; every other
   line of the DEF stays byte for byte. ``make layer-diff`` names the
   layers whose shapes then differ.
5. The sign-off configuration's frozen table keeps base layers, clock tree,
   pins, pin order, outline and ports against the base's final layout, and
   ``make spare-report`` shows the spares used and left free.

The spares left free after revision B are given in the following table
(run 23).

===========  ======  ====  ===========================================
Level        Spares  Used  Free
===========  ======  ====  ===========================================
srs_slice    425     0     425 in 25 clusters, 50 flip-flops
srs_tracker  650     238   412, ties included: 215 in 14 clusters
                           (26 flip-flops), 197 in the list field
edinal_srs   340     0     340 in 20 clusters, 40 flip-flops
===========  ======  ====  ===========================================

11. Open Items
==============

Release 1.5 is not signed off. Every level of both revisions gives
SIGNOFF PASS at the release bars in func, func_1100 and shift, on layouts
built in the working build folder (run 25), but the top's port registers
are clocked up to 31.9 ps from their mean at SS, against 30 ps allowed.
The latest are twelve m_tdata registers of the output buffer, whose clock
gate lies 25 to 39 um east of them; an ECO of the routed top is planned.
Release 1.4 is the last signed-off release. The items that are within the
limits but worth knowing at integration are given in the following
table.

=========================  ==================================================
Item                       State
=========================  ==================================================
partition port paths       the partitions' worst setup paths are their port
                           paths at the partition budget, +12.4 ps in a
                           slice in both grades
tracker hold               +7.1 ps at FF in the base and +7.2 ps in revision
                           B, the thinnest hold margin of the block
metal-only change          revision B's changed nets keep their base wiring
                           only where it reaches above M4; two tie nets of
                           the list field lose M5 wires and V4 vias, so M5
                           and V4 differ between the revisions
power                      an estimate: the SRAMs have typical views only,
                           and the sign-off command adds 1.2 mW per gain
                           bank and 2.0 mW for the list memory; the 1.0 GHz
                           figure is the project's own run
DRC sample                 the sign-off command's deck reads a sample of the
                           top's windows
output pins                246 m_chn and s_qry pins on the east edge lie
                           4.416 um further north than in the views of
                           release 1.6's layout
bin-stream skew            streams 256 beats or more apart can be realigned
                           a multiple of four windows apart, with windows
                           then taken from different source windows. The
                           specification's limits (one window left out or
                           repeated over all sources, 63 lost or repeated
                           beats a source) give 254 beats and leave one
                           beat for an E1 or a shifted position; within
                           them the streams realign after any faults and
                           clk resets (specification, section 2.1)
=========================  ==================================================
