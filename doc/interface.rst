.. ===========================================================================
.. interface.rst    Edinal-SRS ports and registers
.. ===========================================================================

==============================
Edinal-SRS Ports and Registers
==============================

1. Ports
========

The ports of edinal_srs are listed in the following table. K runs from 0
to 3.

=====================  ===  =====  ========  =================================
Port                   Dir  Bits   Clock     Meaning
=====================  ===  =====  ========  =================================
clk                    in   1                core clock, 1.0 GHz
axil_clk               in   1                register clock, 500 MHz
rst_n                  in   1                clk domain reset, active low
axil_rst_n             in   1                axil_clk domain reset, active low
s_binK_tdata           in   128    clk       8 ports, I low byte, Q high byte
s_binK_tuser           in   8      clk       [5:0] user, [7:6] window number
s_binK_tlast           in   1      clk       bin 127
s_binK_tvalid          in   1      clk       beat valid
s_binK_tready          out  1      clk       beat taken
s_qry_tdata            in   32     clk       query, see below
s_qry_tvalid           in   1      clk       query valid
s_qry_tready           out  1      clk       query taken
m_chn_tdata            out  192    clk       8 ports of one slice, 24 bits each
m_chn_tuser            out  17     clk       [3:0] exponent, [9:4] user,
                                             [16:10] subband
m_chn_tlast            out  1      clk       last beat of a query
m_chn_tvalid           out  1      clk       beat valid
m_chn_tready           in   1      clk       beat taken
s_axil_awaddr          in   12     axil_clk  write address
s_axil_awprot          in   3      axil_clk  ignored
s_axil_awvalid         in   1      axil_clk
s_axil_awready         out  1      axil_clk
s_axil_wdata           in   32     axil_clk
s_axil_wstrb           in   4      axil_clk  byte enables
s_axil_wvalid          in   1      axil_clk
s_axil_wready          out  1      axil_clk
s_axil_bresp           out  2      axil_clk  OKAY (0) or SLVERR (2)
s_axil_bvalid          out  1      axil_clk
s_axil_bready          in   1      axil_clk
s_axil_araddr          in   12     axil_clk  read address
s_axil_arprot          in   3      axil_clk  ignored
s_axil_arvalid         in   1      axil_clk
s_axil_arready         out  1      axil_clk
s_axil_rdata           out  32     axil_clk
s_axil_rresp           out  2      axil_clk  OKAY (0) or SLVERR (2)
s_axil_rvalid          out  1      axil_clk
s_axil_rready          in   1      axil_clk
scan_en                in   1                scan shift enable
scan_in                in   12               chain inputs
scan_out               out  12               chain outputs, low until stitched
=====================  ===  =====  ========  =================================

The query word is given in the following table.

========  =====  ==============================================
Bits      Name   Meaning
========  =====  ==============================================
5:0       USER   user
12:6      FIRST  first subband
19:13     COUNT  number of subbands minus one
26:20     STRIDE subband step, modulo 128
31:27            reserved, ignored
========  =====  ==============================================

The top holds up to four queries. s_qry_tready is low while its queue is
full.

2. Registers
============

Addresses are byte offsets. Accesses are whole words: wstrb is ignored, and
the two low address bits are ignored. Unmapped addresses read 0, ignore
writes and answer OKAY. The slave handles one access at a time, and a write
that arrives in the same cycle as a read is served first.

The register map is given in the following table.

=======  ============  ====  ========  ==========================================
Offset   Name          Type  Reset     Fields
=======  ============  ====  ========  ==========================================
0x000    ID            RO    0x53525301 block identifier and revision
0x004    CONFIG        RO    0x00000404 [3:0] NUM_MACS, [7:4] slices,
                                       [15:8] queue depth minus 4 (0)
0x008    STATUS        W1C   0         [0] BIN_ERR, set by a window in error
0x00C    WINDOW_COUNT  RO    0         [15:0] complete windows taken, wraps
0x010    ERROR_COUNT   RO    0         [15:0] windows in error, wraps
0x100    NOISE_FLOOR   RW    0         [20:0] bins above this value qualify
0x104    SMOOTH        RW    1         [1:0] smoothing shift
0x108    MAX_AGE       RW    3         [2:0] age at which a tap is kept last
0x10C    TRK_CTRL      RW    0x1       [0] MERGE_EN; [1] CLEAR, write 1 to
                                       clear every user-valid bit, reads 0;
                                       [5:4] reserved for the displacement
                                       margin, read 0
0x110    USER_VALID0   RO    0         user-valid bits of users 0 to 31
0x114    USER_VALID1   RO    0         user-valid bits of users 32 to 63
=======  ============  ====  ========  ==========================================

Writes to read-only registers are ignored. Register fields are read back
with the unused bits as 0.
