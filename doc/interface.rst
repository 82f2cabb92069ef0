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

========  ======  ==============================================
Bits      Name    Meaning
========  ======  ==============================================
5:0       USER    user
12:6      FIRST   first subband
19:13     COUNT   number of subbands minus one
26:20     STRIDE  subband step, modulo 128
31:27             reserved, ignored
========  ======  ==============================================

The queue holds four queries, each until its last subband has started,
and s_qry_tready is low while it holds four.

2. Registers
============

Addresses are byte offsets. Accesses are whole words: wstrb is ignored, and
the two low address bits are ignored. Unmapped addresses read 0, ignore
writes and answer OKAY. The slave handles one access at a time, and a write
that arrives in the same cycle as a read is served first.

The register map is given in the following table.

=======  ============  ====  ==========  ==========================================
Offset   Name          Type  Reset       Fields
=======  ============  ====  ==========  ==========================================
0x000    ID            RO    0x53525301  block identifier and revision
0x004    CONFIG        RO    0x00000044  [3:0] NUM_MACS, [7:4] slices
0x008    STATUS        W1C   0           [0] BIN_ERR, set by a window in error
0x00C    WINDOW_COUNT  RO    0           [15:0] complete windows taken, wraps
0x010    ERROR_COUNT   RO    0           [15:0] windows in error, wraps
0x100    NOISE_FLOOR   RW    0           [20:0] bins above this value qualify
0x104    SMOOTH        RW    1           [1:0] smoothing shift
0x108    MAX_AGE       RW    3           [2:0] age at which a tap is kept last
0x10C    TRK_CTRL      RW    0x1         [0] MERGE_EN, [1] CLEAR (write 1 to
                                         clear every user-valid bit, reads 0),
                                         [5:4] MARGIN in revision B (reset 0),
                                         the displacement margin of 0, 1/8,
                                         1/4 or 1/2 of the last entry's power
                                         for codes 0 to 3 (the specification,
                                         section 12), and reserved in the base
                                         revision (writes ignored, reads 0)
0x110    USER_VALID0   RO    0           user-valid bits of users 0 to 31
0x114    USER_VALID1   RO    0           user-valid bits of users 32 to 63
=======  ============  ====  ==========  ==========================================

Writes to read-only registers are ignored. Register fields are read back
with the unused bits as 0.

3. Outcomes where requests meet
===============================

Where two requests or events meet, the outcome is fixed as stated below, or
the order is stated to be free. When the order is free, either outcome can
occur and a testbench must accept both.

3.1 Merge and query of one user
-------------------------------

A merge of user u runs in period M (the specification, section 2.6). The
state that a subband of user u is built from is given in the following
table.

==============================  ==========================================
Subband built in                List and gains used
==============================  ==========================================
a period before M               old state
period M                        old state
a period after M                new state
==============================  ==========================================

A user without a tracked list before its first merge gives zeros with
exponent 0 in period M. A subband of another user is not affected by the
merge. The period in which a given subband of a query is built depends on
the query queue and on output stalls (the specification, section 2.7).

3.2 Register accesses around a reset
------------------------------------

A transfer that completes before the port gates of its domain close is
taken, and is then lost to the reset (the specification, section 4.2).
While the clk domain is in reset, register accesses end as given in the
following table.

==============================  ==========================================
Access                          Outcome
==============================  ==========================================
accepted, not yet answered      answered with SLVERR and read data 0, with
                                no effect
not yet accepted                held off, because AWREADY, WREADY and
                                ARREADY are low
==============================  ==========================================

The slave accepts a write when AWVALID and WVALID are both high while it
is idle, raising AWREADY and WREADY together for one cycle, and accepts a
read only when no write is waiting. A write waits only while AWVALID and
WVALID are both high. BVALID or RVALID rises at the third axil_clk edge
after the edge that accepts the access, or the fourth for a tracker
register. An unmapped address from 0x100 to 0x1FF is answered as a tracker
register, and any other unmapped address as a register of the top.

The rules at each reset are given in the following table. Edge 1 is the
first edge of the domain's own clock that samples its reset pin low.

==============================  ==========================================
Event                           Outcome
==============================  ==========================================
clk domain gate closes          An outstanding access is answered at the
                                next axil_clk edge with SLVERR and read
                                data 0. An access that took effect in the
                                cycle before is undone by the reset.
axil_clk domain gate closes     No new access starts in the clk domain.
                                An access already started there takes
                                effect, and its response is dropped. A
                                write accepted at edge 1 or 2 takes
                                effect, and one accepted at edge 3 has
                                none. Neither is answered.
both gates open again           The request and acknowledge toggles are
                                equal, so no access is replayed. After
                                an axil_rst_n reset alone, AWREADY,
                                WREADY and ARREADY can be high in the
                                first cycle in which both gates are open.
                                After a clk reset, they can first be high
                                after the second axil_clk edge that
                                follows the clk edge at which the clk
                                gates open, so the first handshake comes
                                5 or 6 clk cycles after that edge.
==============================  ==========================================

3.3 Bin-stream errors
---------------------

The error classes E1 to E5 and the recovery are defined in the
specification, section 2.1. The outcomes are given in the following table.

==============================  ==========================================
Event                           Outcome
==============================  ==========================================
complete window                 WINDOW_COUNT is incremented and the
                                candidate parity flips. A merge starts
                                when TRK_CTRL.MERGE_EN is 1.
E1 to E5 in a window            The window is discarded. STATUS.BIN_ERR is
                                set and ERROR_COUNT is incremented once.
                                No merge starts and the parity does not
                                flip.
bins of an errored window       They are written to the candidate set of
                                the current parity, which the next window
                                overwrites. A merge of the previous window
                                reads the other set and is not affected.
position search                 From the error edge all four streams
                                take beats together, one every second
                                cycle, until each has found its position
                                (the window number and bin of its next
                                beat). Every tready is low in a look cycle
                                until all four present a beat.
positions equal at bin 0        In the cycle after the look cycle in which
                                the last position is found, all four
                                tready outputs rise at the next edge and
                                RUN resumes with bin 0.
positions differ                Positions found at a tlast and not yet
                                confirmed by three beats are dropped in
                                that cycle, and the four streams take
                                together until three beats give them.
                                Otherwise the target is set in that
                                cycle, and the streams that are not at
                                the target rise at the edge that ends the
                                next cycle.
                                They drain to it in
                                step, one beat every second cycle, and
                                the streams at the target hold with tready
                                low. When all four are at the target, all
                                four tready outputs rise at the edge that
                                ends the next look cycle in which all four
                                present a beat.
E1 to E5 and a STATUS write     When the error and a write of 1 to STATUS
                                reach BIN_ERR in the same clk cycle,
                                BIN_ERR stays set.
no stream valid (bubble)        no change
reset                           Ingest starts in RUN and the next beat
                                taken is bin 0. A window in progress at
                                the source ends in error. A reset during
                                a recovery clears the positions, and the
                                next recovery finds them again.
==============================  ==========================================

The target is the bin 0 at or after the stream furthest ahead, read from
the four positions within half of the 512 beats that the window numbers
span (the specification, section 2.1). The same section gives the faults
that are recovered and the limits of source skew.

3.4 Query for a user without a tracked list
-------------------------------------------

A user has no tracked list while its user-valid bit is clear. A query for
such a user gives the outcomes in the following table.

==============================  ==========================================
Case                            Outcome
==============================  ==========================================
no merge since reset            vectors of zeros with exponent 0
cleared by TRK_CTRL.CLEAR       vectors of zeros with exponent 0
TRK_CTRL.MERGE_EN at 0          A complete window writes no list, so the
                                user stays without one.
==============================  ==========================================

Each subband still leaves as four beats, with the user and subband in
tuser and tlast on the last beat of the query.

3.5 Back-to-back windows
------------------------

Window n+1 can start in the cycle after bin 127 of window n is taken at
edge t_last. The outcomes are given in the following table.

==========================  ==============================================
From edge                   Outcome
==========================  ==============================================
t_last                      Window n is complete, and window n+1 writes
                            the other candidate set.
t_last + 1                  Bin 0 of window n+1 can be taken. Its list
                            starts empty in the tracker and in every slice.
t_last + 6                  The final list of window n is held in the
                            merge register.
t_last + 17 to t_last + 53  The merge of window n reads the candidates of
                            window n (the specification, section 2.6).
t_last + 139                Window n+2 writes the set of window n again,
                            at the earliest, after every read of the merge.
==========================  ==============================================

3.6 Register writes while a window or merge runs
------------------------------------------------

A write of NOISE_FLOOR, SMOOTH, MAX_AGE or TRK_CTRL.MERGE_EN takes effect
for the first bin, merge or window that samples the register after the
write reaches the tracker. When the write and the sample fall in the same
cycle, the order is free and either value can be used. The sampling points
are given in the following table.

=================  ===========================  ==============================
Register           Sampled                      Effect of a write
=================  ===========================  ==============================
NOISE_FLOOR        by each bin, at the compare  The bins of one window can be
                   of its power                 compared with both values.
SMOOTH             by each merge                from the next merge
MAX_AGE            by each merge                from the next merge
TRK_CTRL.MERGE_EN  by each complete window, at  from the next complete window
                   edge t_last + 6
=================  ===========================  ==============================

3.7 TRK_CTRL.CLEAR during a merge
---------------------------------

A write of 1 to TRK_CTRL.CLEAR clears every user-valid bit. The outcomes
are given in the following table.

==============================  ==========================================
Case                            Outcome
==============================  ==========================================
no merge runs                   Every user is left without a tracked list.
merge of user u runs            Every other user is left without a list.
                                User u can end valid, because its merge
                                sets the bit again when it writes the
                                list. The order is free.
==============================  ==========================================

When the merge of user u writes after the clear, its list can rest on the
tracked list read before the clear. Gains in the banks are not cleared, and
they are not used while the user-valid bit is clear.

3.8 Output stall
----------------

An output stall is a cycle in which m_chn_tvalid is high and m_chn_tready
is low. The outcomes are given in the following table.

==============================  ==========================================
Event                           Outcome
==============================  ==========================================
beat on m_chn                   held until it is taken, and never lost
start of a subband              only with room for its four beats reserved
                                in the twelve-beat output buffer
subband already started         runs to its end
bin ingest and merges           carry on at full rate
queries                         wait in the queue (section 1)
==============================  ==========================================

A stall therefore delays whole subbands. A delayed subband is built from
the state that section 3.1 gives for the period in which it is built.

3.9 Read and write in the same cycle
------------------------------------

The slave handles one access at a time. The outcome of a read and a write
that arrive together is given in the following table.

==============================  ==========================================
Case                            Outcome
==============================  ==========================================
AR valid with AW and W          The write is served first, and the read
                                returns the value after the write.
AR valid with AW alone          The read is served first.
==============================  ==========================================
