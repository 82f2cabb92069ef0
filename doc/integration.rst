.. ===========================================================================
.. integration.rst    Edinal-SRS chip integration datasheet
.. ===========================================================================

=============================
Edinal-SRS Chip Integration
=============================

1. Block
========

Edinal-SRS (cell edinal_srs) is a hard block that compresses and tracks the
uplink SRS channel of one 100 MHz, 32-port carrier. It is built in ASAP7 for
a 1.0 GHz core clock. The channel estimator is placed adjacent on its west
side and drives the four bin streams. The precoder search lies farther away
to the east and takes the channel stream.

The physical figures are given in the following table. Figures marked
planned are not yet measured.

=========================  ===========================  ===============
Item                       Value                        Status
=========================  ===========================  ===============
outline                    about 160 x 360 um           planned
placed cells               about 122,000                planned
SRAM macros                16 fakeram_256x64,
                           1 fakeram7_64x256
partition utilization      52%                          planned
signal layers              M1 to M7
power layers               M8 and M9
=========================  ===========================  ===============

2. Views
========

The hand-off set is planned as the views in the following table. ``make``
builds them under build/edinal_srs/.

=============  ========  ==================================================
View           Format    Contents
=============  ========  ==================================================
layout         GDS       the routed block
abstract       LEF       outline, pins and routing blockages
timing         Liberty   one view per corner, SS (0.63 V, 100 C) and FF
netlist        Verilog   gate-level netlist of the routed block
parasitics     SPEF      extracted parasitics of the routed block
constraints    SDC       clocks and port budgets, func and shift modes
=============  ========  ==================================================

The SRAM macros have typical Liberty views only. Timing through them
carries a 10% derate, and the block's Liberty figures that rest on them are
estimates.

3. Clocks
=========

The clocks are listed in the following table.

==========  ========  ===============================================
Clock       Period    Source
==========  ========  ===============================================
clk         1.0 ns    core clock, pin at the middle of the south edge
axil_clk    2.0 ns    divided outside the block from the source of clk
==========  ========  ===============================================

axil_clk rises on every other rising edge of clk and must be delivered with
that phase, so that each of its rising edges coincides with a rising edge of
clk at the pins. The block times every path between the two clocks at
1 ns, with no false path. In the shift mode both clocks run at 100 MHz.

The insertion delay from the clk pin to every sink is at most 590 ps
(planned), and the timing views carry it.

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

5. Port budgets
===============

Delays are given against the named clock at the block's pins. The port
budgets are given in the following table.

==========  ========  ===========  ============  ==================  ======
Interface   Clock     Input delay  Output delay  Driver              Load
==========  ========  ===========  ============  ==================  ======
s_bin*      clk       400 ps       400 ps        BUFx4_ASAP7_75t_R   5 fF
s_qry_*     clk       450 ps       450 ps        BUFx4_ASAP7_75t_R   5 fF
m_chn_*     clk       500 ps       500 ps        BUFx4_ASAP7_75t_R   10 fF
s_axil_*    axil_clk  900 ps       900 ps        BUFx4_ASAP7_75t_R   5 fF
==========  ========  ===========  ============  ==================  ======

Inside the block, the port buffers sit in a strip of about 5 um along each
die edge. The ports themselves are listed in Ports and Registers, section 1.

6. Pins
=======

The pin sides are given in the following table.

=======  =============================================  ==========
Edge     Pins                                           Status
=======  =============================================  ==========
west     s_bin0 to s_bin3, each beside its own slice    planned
east     m_chn and s_qry, beside the top's logic        planned
south    clk, at the middle of the edge
=======  =============================================  ==========

The sides of axil_clk, the resets, the register port and the scan pins are
set with the first floorplan.

7. Power
========

The block's power grid runs on M8 and M9, and the chip grid connects to it
on M9. Static IR drop within the block is at most 3% per rail, shared as
2.0% in the top grid and 1.0% inside a partition. SLVT cells are at most 32%
of the cells of each level.

The power figures are given in the following table.

=========================  =================  =============================
Item                       Value              Status
=========================  =================  =============================
fakeram_256x64, each       1.2 mW             assumed for the drop analysis
fakeram7_64x256            2.0 mW             assumed for the drop analysis
block total                                   planned
leakage                                       planned
=========================  =================  =============================

8. Scan
=======

The block has twelve scan chains on scan_in[11:0] and scan_out[11:0], with
scan_en as the shift enable. In the shift mode scan_en is high, both clocks
run at 100 MHz, and every integrated clock gate is held open. The scan
outputs are tied low until the chains are stitched.

The chains are assigned as given in the following table.

=======  ======================================  ==============
Chains   Registers                               Length
=======  ======================================  ==============
0 to 7   slice k on chains 2k and 2k+1           planned
8, 9     tracker                                 planned
10       top, clk domain                         planned
11       top, axil_clk domain                    planned
=======  ======================================  ==============
