.. ===========================================================================
.. specification.rst    Edinal-SRS block specification
.. ===========================================================================

===========================
Edinal-SRS Specification
===========================

1. Design
=========

Edinal-SRS compresses and tracks the uplink SRS channel of one 100 MHz,
32-port carrier. For each of 64 users it turns the delay-domain channel
estimate into a list of at most eight taps shared by all 32 ports, tracks that
list from one sounding occasion to the next, and rebuilds the channel per
subband for the precoder search. The block is built in ASAP7 with about
122,000 placed cells and 17 SRAM macros. One layout, built for a 909 ps
core clock, is sold in two grades, 1.0 GHz (mode func) and 1.1 GHz (mode
func_1100).

The block has three levels. Their names are used unchanged in the RTL,
constraints, sign-off configurations and documents.

The levels are listed in the following table.

=============  ======================  ==============  ======================
Level          Instances               Planned cells   Macros
=============  ======================  ==============  ======================
edinal_srs     top                     12,000 own      none
srs_slice      u_slice0 to u_slice3    23,000 each     4 x fakeram_256x64
srs_tracker    u_tracker               18,000          1 x fakeram7_64x256
=============  ======================  ==============  ======================

Slice k serves ports 8k to 8k+7. The sizes below are fixed in the package
``srs_pkg``.

The main sizes are given in the following table.

====================  =======  ==========================================
Name                  Value    Meaning
====================  =======  ==========================================
NUM_USERS             64       users, 6-bit index
NUM_BINS              128      delay bins in a window, 7-bit index
NUM_TAPS              8        entries of a list and taps of a user
NUM_SLICES            4        slices
SLICE_PORTS           8        antenna ports per slice
NUM_MACS              4        complex multiply-accumulates per slice
PERIOD                16       cycles per subband, 64 / NUM_MACS
PP_W                  19       partial power bits
BP_W                  21       bin power and tap power bits
ACC_W                 22       accumulator bits, signed
TW_W                  10       twiddle bits, signed
OUT_W                 12       output sample bits, signed
====================  =======  ==========================================

NUM_MACS is 4 in this revision. The gain-bank schedule for 3 to 6 is worked
out in the reference model (section 5.4), and the RTL accepts only 4.

2. Function
===========

2.1 Bin stream ingest
---------------------

Four AXI4-Stream inputs (s_bin0 to s_bin3) each carry one delay bin for
the 8 ports of one slice per beat. Port p of a beat is at
``tdata[16p+15:16p]``, with I in the low byte and Q in the high byte, both
signed. ``tuser[5:0]`` is the user and ``tuser[7:6]`` a window number that
the source increments from one window to the next. A window is the 128 bins
of one user in bin order, with tlast on bin 127.

The streams move in lockstep. In the RUN state all four tready outputs are
high, and a bin is taken when all four streams transfer a beat at the same
edge with equal tuser and tlast. A cycle in which no stream is valid is a
bubble and changes nothing. The beats on the four ports are checked in the
cycle before the edge that takes them, so that the tready registers react at
that edge. The window is in error when any of the following holds:

- some but not all streams transfer a beat (E1);
- tuser differs between the streams (E2);
- tlast differs between the streams (E3);
- tlast falls on a bin other than 127, or bin 127 has no tlast (E4);
- tuser differs from that of bin 0 of the same window (E5).

An errored window is discarded. STATUS.BIN_ERR is set and ERROR_COUNT is
incremented once for the window. The edge that takes the errored beats is
the error edge, and from it the streams are realigned in two phases. In
the first each stream finds its position, the window number and bin of the
beat that it presents next, while all four take beats together, so that
no stream moves away from another. In the second the streams drain to a
common target, the bin 0 at or after the stream furthest ahead, and RUN
resumes when all four are there.

A stream finds its position from the beats that it takes from the error
edge on, the beat of that edge included. A window number becomes the
stream's current number once three consecutive beats carry it. With the
current number c known, the position is found in one of two ways.

- The last beat taken had tlast and the beat on the port carries number
  c + 1 (mod 4). That beat is bin 0 of window c + 1. This position rests on
  one beat's number and is unconfirmed until three beats of its number
  give the position again in the second way, which then replaces it.
- A taken beat ends a run of three beats of a number v other than c. Of
  the beats three, four and five back from it, those that lie at or after
  the last beat of number c are searched for tlast. The window v started
  on the beat after the nearest such tlast, or on the first beat of the run
  if none has tlast, so the next beat is bin 3, 4 or 5 of window v.

A tlast followed by a beat of the current number, such as an early tlast
or a window that the source sends twice, gives no position, and neither
do one or two beats of a wrong number. Once found, a position advances by
one with every beat taken, from bin 127 of window w to bin 0 of window
w + 1.

The recovery runs in the cycles given in the following table. Every
tready is low except in a take cycle, and a stream in a take cycle takes
the beat that it presented in the look cycle before, which its source
keeps on the port until it is taken, as AXI4-Stream requires.

=============  ==========================================================
Cycle          Function
=============  ==========================================================
look, first    Follows the error edge and every take cycle of the first
phase          phase. It lasts until all four streams present a beat. If
               every position is then known, the next cycle is the
               compare cycle. Otherwise it is a take cycle for all four.
compare        If the four positions are equal and at bin 0, all four
               tready outputs rise at the edge that ends the cycle and
               RUN resumes with bin 0. Otherwise, if a position is
               unconfirmed, every unconfirmed position is dropped, no
               position is found at a tlast for the rest of the
               recovery, and the next cycle is a look cycle of the first
               phase. Otherwise the target is set and the next cycle is
               the align cycle.
align          The streams whose position differs from the target rise
               at the edge that ends the cycle, for a take cycle.
take           The streams that take have tready high and take one beat
               each. The next cycle is a look cycle.
look, second   If every position equals the target, the cycle lasts
phase          until all four streams present a beat, and then all four
               tready outputs rise at the edge that ends it and RUN
               resumes with bin 0. Otherwise it lasts until each stream
               whose position differs from the target presents a beat,
               and the next cycle is a take cycle for those streams.
=============  ==========================================================

The streams therefore drain one beat every second cycle, and a source that
pauses holds back every stream that drains. The target is computed from
the positions P_0 to P_3, each a 9-bit value of window number and bin. The
offset of stream k is d_k = (P_k - P_0) mod 512, read as a signed value
from -256 to 255. The lead is the stream with the largest offset, stream 0
counting as 0, and the lower stream number on a tie. The target is the
lead's position where its bin is 0, and bin 0 of the next window number
otherwise.

A clk reset clears the positions but leaves the sources where they are.
The streams take together until every position is known, and afterwards
only the streams behind the target take, so a recovery does not move two
streams apart. An E1 does: the streams that transfer a beat at its error
edge are a beat ahead of the others. A clk reset that ends while some
sources present a beat and others do not gives such an E1 at the first
edge of RUN.

The window numbers repeat every four windows (512 beats), so the target is
right while the streams are less than 256 beats apart, each counted at the
position that it found. A source that leaves out or repeats one window
moves its stream 128 beats, and each source may lose or repeat up to 63
beats in all since the last window that the ingest took complete. With at
most one window left out or repeated over all four sources, the streams
are at most 254 beats apart, and one beat is left for an E1 or a shifted
position.

Recovery is ensured within that limit, with a source idle in any cycle
outside RUN and any number of clk resets at any cycles of a recovery, for
the following faults: each error class E1 to E5, wrong window numbers on
one beat or on two consecutive beats (a bin 0 included), early, extra and
missing tlasts, and any number of windows without tlast. Once the faults
and resets end, the streams restart together, and no window is taken with
bins of different source windows. A position found at a tlast that an
early or extra tlast and a wrong number after it make wrong is dropped
unconfirmed, unless all four positions agree at bin 0; the streams then
restart less than a window apart and differ in tuser at once. A fault can
also shift a position found from three beats. Where bin 0 carries the
number of the window before it, which reads as a tlast one beat early, the
shift is one beat, and where a tlast is missing and the new window's first
one or two beats carry a wrong number it is up to four beats. The streams
then restart a few beats apart, their tuser or tlast differ within the
first window, which ends in an error, and the next recovery realigns them.
Such a shift, or a second E1, in streams that are already 254 beats apart
can take them past the limit.

A recovery from a single error in aligned streams costs only the errored
window when each stream takes three consecutive beats of the window's
number before the window ends, which holds for an error other than E1 on
bin 123 or earlier. An error edge at a tlast, an E1 and a source a window
ahead or behind each cost one window more: an E1 leaves the streams a beat
apart, and positions found at a tlast that differ are dropped, so that the
positions found three beats later put the target at the next window.

A skew of sources beyond these limits can restart the streams a multiple
of four windows apart. Their window numbers then agree, and a window is
taken whole with bins of different source windows wherever the users of
the four sources match.

After reset, ingest is in RUN and the next beat taken is bin 0. A window that
was in progress at the source then ends in error and is recovered as above.

Only a complete window (128 bins, no error) starts a merge and flips the
candidate parity. Bins of an errored window are written to the candidate set
of the current parity, which the next window overwrites.

2.2 Strongest-bin list
----------------------

Each slice computes the partial power of a bin over its 8 ports, the sum of
I squared plus Q squared (19 bits). The tracker adds the four partial powers
into the bin power (21 bits), and a bin qualifies when its power is strictly
greater than NOISE_FLOOR.

The tracker keeps the eight strongest qualifying bins of the window in a list
sorted by power, strongest in entry 0. Each entry holds a valid bit, the bin
index (the tap delay) and the power. Bin 0 of a window starts from an empty
list. A qualifying bin is inserted at the first entry whose power it strictly
exceeds, or at the first invalid entry, and the entries from there on move
down by one, the last one falling out. A bin equal in power to an entry is
placed after it. A bin weaker than or equal to a full list is dropped.

For every bin the tracker sends each slice one decision: insert or not, and
the entry. Each slice keeps a matching list of candidate gains (its 8 port
samples of each listed bin) and applies the same insertion and shift, so
entry c of the slice's candidate list always holds the samples of entry c of
the tracker's list.

Candidate lists are double-buffered by parity. Window n+1 writes one set
while the merge of window n reads the other.

2.3 Round trip
--------------

A bin taken at edge t is written into the candidate registers of every
slice at edge t+11. The round trip of 11 edges is fixed, and any later
restructuring keeps it. The registers on the way are given in the following
table.

======  ===========  ======================================================
Edge    Level        Register
======  ===========  ======================================================
t       slice, top   port registers (bin samples; window check result)
t+1     slice, top   I and Q squares; bin tag
t+2     slice, top   partial power; bin tag
t+3     slice, top   partial power and bin tag output registers
t+4     tracker      partial power and bin tag input registers
t+5     tracker      bin power and noise-floor flag
t+6     tracker      list update and decision (single-cycle loop)
t+7     tracker      decision output registers, one set per slice
t+8     slice        decision input register
t+9     slice        entry enables, decoded and replicated
t+10    slice        entry enables, second fan-out stage
t+11    slice        candidate registers written
======  ===========  ======================================================

The list update at t+6 is the only loop. The two crossings (t+3 to t+4 and
t+7 to t+8) are flop to flop with only the top's wires and buffers between
them. The bin samples wait in an 11-stage delay line in the slice.

2.4 Merge
---------

When bin 127 of a complete window is taken at edge t_last, the tracker
copies the final list into a merge register at edge t_last+6, so that the
next window can start its list at once. The merge then runs in period M, the
first period (section 2.6) whose start T_M is at or after t_last+16. It reads
the user's tracked list from the list SRAM and matches the window's
candidates to the tracked taps by delay. The tracked list of a user whose
user-valid bit is clear counts as eight invalid taps.

Each tracked tap is 32 bits: valid (bit 31), age (bits 30:28), delay (bits
27:21) and power (bits 20:0). Tap i of a user lies in bits 32i+31 to 32i of
the user's 256-bit word.

The merge computes the new list in three steps.

1. A valid tracked tap whose delay equals that of a valid candidate is
   matched. Its power and gains are smoothed, and its age is cleared.
   Smoothing of a value x towards x_new is
   x + ((x_new - x + r) >> SMOOTH), with an arithmetic shift and
   r = 2^(SMOOTH-1) for SMOOTH from 1 to 3, or r = 0 for SMOOTH = 0.
2. A valid tracked tap without a match ages by one. When its new age
   exceeds MAX_AGE the tap is cleared, and otherwise it is kept with the new
   age.
3. The unmatched valid candidates, in candidate list order, take the slots
   that are now invalid, in increasing slot order. A loaded tap gets the
   candidate's delay and power and age 0. Candidates left over are dropped.

The tracker sends one operation per tap slot to all slices, as shown in the
following table. A slot that ends invalid is cleared, so that a slice never
holds stale gains in a free slot.

====  ========  ==========================================================
Code  Name      Slice action on the slot's two gain words
====  ========  ==========================================================
0     KEEP      none
1     SMOOTH    each I and Q smoothed towards candidate c
2     LOAD      written with candidate c
3     CLEAR     written with zero
====  ========  ==========================================================

The merge writes the new list word and sets the user's valid bit. When
TRK_CTRL.MERGE_EN is 0, a complete window flips the candidate parity but
starts no merge.

2.5 Reconstruction
------------------

A query on s_qry names a user, a first subband s0, a count n from 1 to 128
and a stride d. It asks for subbands (s0 + k d) mod 128 for k from 0 to n-1,
in that order. A tap at delay g contributes its gain times
exp(-j 2 pi s g / 128) to subband s.

The twiddle of index m = (s g) mod 128 is (WC[m], -WS[m]), where
WC[m] = floor(511 cos(2 pi m / 128) + 0.5) and
WS[m] = floor(511 sin(2 pi m / 128) + 0.5), 10-bit signed. The values for m
from 0 to 32 form a quarter-wave table, and the other quadrants follow by
symmetry. An invalid tap has twiddle zero, and its gains are forced to zero
before the multiply.

The quarter-wave table WC[0] to WC[32] is given in the following table.

=======  ==========================================
m        WC[m]
=======  ==========================================
0-7      511 510 509 505 501 496 489 481
8-15     472 462 451 438 425 410 395 379
16-23    361 343 324 304 284 263 241 218
24-31    196 172 148 124 100 75 50 25
32       0
=======  ==========================================

With q = m / 32 and r = m mod 32, cos is WC[r], -WC[32-r], -WC[r] and
WC[32-r] for q from 0 to 3, and sin is WC[32-r], WC[r], -WC[32-r] and
-WC[r].

For each port the slice accumulates, over the eight taps,
re += gI twr - gQ twi and im += gI twi + gQ twr, in 22-bit signed
arithmetic without rounding.

2.6 Periods and the gain banks
------------------------------

Every level keeps a free-running 4-bit phase counter that is cleared by
reset, so the phase is 0 in the first cycle after reset at every level. A
period is the 16 cycles from phase 0 to phase 15. Every subband is built in
one period, and every merge is aligned to one. Seen from the ports, phase 0 falls in the cycle before
the first cycle in which the port gates are open.

A slice stores its gains in four banks (fakeram_256x64). Word w of a user's
16 words holds ports 4h to 4h+3 of tap i = w / 2, with h = w mod 2, as four
16-bit gains (I in the low byte). It lies in bank w mod 4 at address
4 x user + i / 2. Port 4h+j sits in bits 16j+15 to 16j.

The schedule in a period is given in the following table, where T is the
first cycle of the period and w runs from 0 to 15.

====================  ===================================================
Cycle                 Gain-bank access
====================  ===================================================
T + w                 reconstruction reads word w (bank w mod 4)
T_M + w + 1           merge reads word w, for SMOOTH only
T_M + w + 7           merge writes word w, for SMOOTH, LOAD and CLEAR
====================  ===================================================

In any cycle the three accesses fall in three different banks, so a merge
never stalls reconstruction. The tracker reads the tracked list of the next
period's user in the cycle with phase 10, and writes a merged list in the
cycle T_M + 8. When a merge and a reconstruction of the same user meet, the
subband of period M therefore sees the old state and every later subband the
new one, both for the list and for the gains.

A merge uses candidates in cycles T_M + 1 to T_M + 22. Since T_M lies
between t_last + 16 and t_last + 31, these cycles lie between t_last + 17
and t_last + 53. Window n+2 writes the same parity again from
t_last + 139 at the earliest, so every read of the merge comes after the
last write of its own window and before the next write of the set.

2.7 Gather, normalization and output
------------------------------------

The top gathers the four slices' results of a period and normalizes the
32-port vector to 12-bit I and Q with one shared exponent. The exponent e is
the smallest value from 0 to 10 for which every I and Q value v satisfies
-2048 <= floor(v / 2^e) <= 2047. Each output is floor(v / 2^e).

The vector leaves on m_chn as four 192-bit beats, beat k holding slice k.
Port p of the beat is at ``tdata[24p+23:24p]``, with I in the low 12 bits
and Q in the high 12 bits. ``tuser[3:0]`` is e, ``tuser[9:4]`` the user and
``tuser[16:10]`` the subband. tlast is high on the last beat of a query.

The top starts a subband only when its output buffer has room reserved for
the whole vector. A reservation is made in the cycle with phase 7 before the
period and released as the beats leave, about 37 cycles later, so three
subbands hold reservations at once with back-to-back queries and the buffer
has twelve beats. Once started, a subband runs to its end, so
an output stall delays whole subbands and never splits one. Ingest and
merges carry on at full rate during a stall.

On an idle block, the first subband of a query taken at edge a is reserved
in the first cycle with phase 7 that starts at or after edge a + 2, and is
built in the period that follows.

With m_chn_tready high and the output buffer empty, the four beats of the
subband built in the period that starts in cycle T leave on m_chn in cycles
T + 25 to T + 28, five cycles after the slices present its result.

A query for a user without a tracked list gives vectors of zeros with
exponent 0.

3. Interfaces between levels
============================

All signals between levels are registered at both ends. A value driven from
an output register in cycle c is captured by the receiving input register at
the end of cycle c.

3.1 Slice to tracker and back
-----------------------------

The slice-to-tracker and tracker-to-slice signals are listed in the
following table.

================================  ===  ====  ================================
Signal (slice pin name)           Dir  Bits  Timing
================================  ===  ====  ================================
pp_out                            out  19    partial power of the bin of edge
                                             t, in cycle t+3
dec_insert                        in   1     decision for the bin of edge t,
                                             in cycle t+7
dec_slot                          in   3     entry of the insertion
dec_parity                        in   1     candidate set to write
mg_valid                          in   1     high in the cycle before T_M
mg_user                           in   6     user of the merge
mg_parity                         in   1     candidate set to read
mg_smooth                         in   2     SMOOTH for this merge
mg_op                             in   16    2 bits per slot, slot 0 lowest
mg_cand                           in   24    3 bits per slot, 0 for KEEP
                                             and CLEAR
tw_valid                          in   8     tap valid, one bit per tap
tw_re, tw_im                      in   80    10 bits per tap, tap 0 lowest
================================  ===  ====  ================================

The tracker drives the twiddles of period J from its output registers in
all 16 cycles of period J, and zero twiddles for each tap whose tw_valid
bit is low. mg_* data are held from mg_valid until the next merge. The
tracker has one output set of dec_* per slice (dec0_* to dec3_*), all four
carrying the same decision; dec_insert is high only in cycle t+7 of a bin
taken at edge t. The tracker's input pins are pp_in0 to pp_in3.

3.2 Top to partitions
---------------------

The signals from the top are listed in the following table.

================  ===========  ====  ========================================
Signal            To           Bits  Timing
================  ===========  ====  ========================================
bin_tdata         slice k      128   s_binK_tdata, straight from the port
bin_tvalid        slice k      1     s_binK_tvalid, straight from the port
tag_valid         tracker      1     bin of edge t taken, in cycle t+3
tag_first         tracker      1     bin 0 of a window
tag_last          tracker      1     bin 127 of a complete window
tag_index         tracker      7     bin index
tag_user          tracker      6     user
sb_valid          slice,       1     subband command for period J, held
                  tracker            from the cycle with phase 8 of period
                                     J-1 to phase 7 of period J
sb_user           slice,       6     user of the subband
                  tracker
sb_index          tracker      7     subband
rb_valid          tracker      1     register request, one cycle
rb_write          tracker      1     write
rb_addr           tracker      6     word offset from 0x100
rb_wdata          tracker      32    write data
rst_in            partitions   1     synchronous reset, active high
scan_en           partitions   1     scan shift enable
================  ===========  ====  ========================================

The tracker answers a register request that was on its pins in cycle c with
rb_rvalid high and rb_rdata in cycle c+2.

3.3 Slice to top
----------------

A slice presents the result of period J from its output register in cycle
T+20. The signals are listed in the following table.

================  ====  =================================================
Signal            Bits  Meaning
================  ====  =================================================
res_valid         1     high in cycle T+20 of a period that had sb_valid
res_data          352   port p I at 44p+21:44p, Q at 44p+43:44p+22
res_mag           21    OR over the 16 values v of (v < 0 ? ~v : v)
================  ====  =================================================

res_data and res_mag hold until the next res_valid.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The block is sold in two speed grades of one layout, 1.0 GHz and 1.1 GHz.
The clocks of each grade are listed in the following table.

==========  =========  =========  ==========================================
Clock       1.0 GHz    1.1 GHz    Source
==========  =========  =========  ==========================================
clk         1000 ps    909 ps     core clock, pin clk at the middle of the
                                  south edge
axil_clk    2000 ps    1818 ps    divided outside the block from the same
                                  source, rising on every other rising edge
                                  of clk
==========  =========  =========  ==========================================

The two clocks are synchronous, so every path between them is timed at one
period of clk, with no exception. In the shift mode both clocks run at
100 MHz.

4.2 Resets
----------

Each domain has its own active-low reset pin, rst_n for clk and axil_rst_n
for axil_clk. Both assertion and release pass a two-flop synchronizer, so a
port output changes only from clocked registers. The clock must run during
reset.

Counting from the first edge that samples the pin low (edge 1), the
synchronizer output falls after edge 2, the port gates close at edge 3, and
the registered fan-out resets the logic of every level at edge 5 (one stage
in the top, then the partition's input register and one stage inside it).
Counting from the first edge that samples the pin high (edge r1), every
level leaves reset at edge r1 + 4 and the port gates open at edge r1 + 5,
in each domain. A transfer that completes before the gates close is taken,
and is then lost to the reset.

Each domain sees the other's reset as a registered level. The AXI4-Lite
slave completes every access that it has accepted. While the clk domain is
in reset, it answers an outstanding access with SLVERR (read data 0, no
effect) and holds AWREADY, WREADY and ARREADY low.

The minimum reset lengths are given in the following table. They cover the
synchronizer, the fan-out and the handshake between the domains.

=============  ========================  ==================================
Pin            Minimum low time          Reason
=============  ========================  ==================================
rst_n          8 clk cycles              2 synchronizer stages, 3 fan-out
                                         stages and 2 stages of the level
                                         seen by axil_clk, rounded up
axil_rst_n     4 axil_clk cycles         2 synchronizer stages and the
                                         level seen by clk
=============  ========================  ==================================

4.3 Modes
---------

The modes are func (the 1.0 GHz grade), func_1100 (the 1.1 GHz grade) and
shift. Both functional modes read the same constraints with the grade's
period and partition budget (section 9). In shift both clocks run at 100 MHz, scan_en
is high, and every integrated clock gate is held open by its test enable.
Scan ports are declared in the RTL at every level, with outputs tied low
until the chains are stitched. A partition has two chains (scan_in[1:0],
scan_out[1:0]). The top has twelve: chains 0 to 7 are the slices' (2k and
2k+1 for slice k), 8 and 9 the tracker's, 10 the top's clk registers and
11 its axil_clk registers. A chain never ends on a synchronizer's first
stage.

4.4 Clock gates
---------------

Registers and memories take their clock through integrated clock gates of
the PDK (ICGx2_ASAP7_75t_R) to save power. A gate's enable is the load
enable that the registers or the memory behind it already had, so a gated
register holds the same value in every cycle as an ungated one, and nothing
changes at the ports. Each memory has a gate of its own (section 5.1).
Register gates are inferred at synthesis. Every load enable that drives at
least 4 register bits gets a gate, and registers with a narrower enable, or
loaded in every cycle, stay on the ungated clock.

A few registers stay on the ungated clock although their enables are wide
enough. They are listed in the following table.

======================================  ====================================
Registers                               Reason
======================================  ====================================
u_list (strongest-bin list)             Loaded with nearly every bin. A
                                        gate's enable pin would end the
                                        list-update loop one gate and a
                                        leaf net ahead of the flops
                                        (section 9).
slice_insert, slice_slot, slice_parity  Decision outputs of the list
                                        update, loaded with nearly every
                                        bin, as u_list.
u_regs.margin (MARGIN, revision B)      The frozen base has no gate to
                                        give it (section 12.5).
u_ingest.bin_q (slice bin register)     Loaded in most cycles of a window.
                                        A gate would delay the clock of the
                                        registers that take the top's bin
                                        ports, and their hold at FF.
======================================  ====================================

The test enable of every gate, inferred or placed in the RTL, is scan_en.
In the functional mode scan_en is low and each gate follows its enable. In
the shift mode every gate is held open (section 4.3), so the scan chains
pass through gated flops and shift at every edge.

5. Memories
===========

5.1 Macros
----------

The 17 macros are listed in the following table. Each is instantiated
behind a wrapper, and the project supplies its own behavioral model of each.

===============  =====  ==========================  =========================
Macro            Count  Contents                    Organization
===============  =====  ==========================  =========================
fakeram_256x64   16     tap gains, 64 users x 8     4 banks of 256 words per
                        taps x 8 ports x 16 bits    slice
fakeram7_64x256  1      tracked lists               one word per user
===============  =====  ==========================  =========================

A read returns the word at the edge after the access. A write cycle returns
the old word. The design reads rd_out only in the cycle after a read.

A macro's clock pin draws power on every edge, whatever its chip enable.
Each wrapper therefore clocks its macro through its own integrated clock
gate of the PDK (ICGx2_ASAP7_75t_R, instance u_gate.u_cell). The gate is
opened by the macro's chip enable (ce_in) and held open by scan_en in the
shift mode. The macro sees an edge only in cycles with an access, which are
the cycles in which it acted before, and rd_out holds its value between
accesses as it did without the gate. The gates are given in the
following table.

===============  ===============  ======  ==================================
Wrapper          Macro            Gates   Enable
===============  ===============  ======  ==================================
srs_gain_ram     fakeram_256x64   16      the bank's registered access:
                                          reconstruction read, merge read
                                          or merge write
srs_list_ram     fakeram7_64x256  1       tracked-list read for the
                                          twiddles or the merge, or merge
                                          write
===============  ===============  ======  ==================================

Their Liberty views are typical only, so timing through them carries the
10% derate, and figures that rest on them are estimates. The clock gate in
front of each macro carries the same derate, so that its enable is timed as
the macro's own inputs are.

5.2 User-valid register
-----------------------

The tracker keeps a 64-bit user-valid register, cleared by reset and by
TRK_CTRL.CLEAR, so that no SRAM word is used before it is written.

5.3 Gain-bank load
------------------

Reconstruction uses one bank per cycle. A merge reads at most 16 words and
writes 16 words per slice in 23 cycles.

5.4 NUM_MACS from 3 to 6
------------------------

A slice with NUM_MACS multiply-accumulates reads ceil(NUM_MACS / 4) banks
per cycle and needs ceil(64 / NUM_MACS) cycles per subband: 22, 16, 13 and
11 for 3, 4, 5 and 6. The reference model checks this schedule for every
value. Values other than 4 need another period length and merge schedule
and are not built in this revision.

6. Registers
============

The AXI4-Lite slave (32-bit data, 12-bit address) is in the top on axil_clk.
Accesses pass to the clk domain by a toggle handshake. Registers at 0x100
and above are held in the tracker and reached over the register bus. The
register map is given in doc/interface.rst.

7. Floorplan
============

The outline is a rectangle about twice as tall as wide. From south to north
it holds u_slice0, u_slice1, a middle row, u_slice2 and u_slice3. The middle
row holds u_tracker on the west and the top's own logic on the east. Slices
2 and 3 are placed R0 and slices 0 and 1 MX, so that the same edge of each
slice faces the middle row. Bin pins are on the west edge of each slice and
all other pins on the edge that faces the middle row. Inside a slice, ingest
and candidates sit west, the four SRAMs in the middle with pins facing the
logic, and the multiply-accumulates east near the gather.

Every bus between levels runs north and south. Channels between partitions
are at most 12 um wide and hold the top's buffers, and a strip of about
5 um inside each die edge holds the port buffers. Partitions route signals
on M1 to M6, with pins on M4 on the west and east edges and on M5 on the
north and south edges. The top routes to M7, and M8 and M9 carry power.
Partition utilization is 52% within one point on the routed layout, as
standard-cell area over the core less macros. Each outline is sized from the
gated netlist after power recovery at placement (section 9), because gating
and recovery remove cells, and the top's placed clock trunk is built on
those outlines.

8. Clock tree
=============

Insertion delay is at most 590 ps to every sink, with one arrival window at
SS 100 ps wide that holds every sink (partition registers, SRAM clock pins
and the top's registers). It is split as at most 300 ps from the port to a
partition's clock pin and at most 250 ps inside a partition, with 40 ps in
reserve. Each partition keeps its arrivals within 40 ps, and registers on
port paths stay within 30 ps of their mean. SRAM clock pins join the
register tree behind their clock gates. A sink behind a clock gate counts
in the window like any other, and the gate's own clock pin is not a sink.

The top's tree is placed as a structure. A trunk runs on M7 from the clock
pin in the middle of the south edge to a branch point in the lane between
the tracker and the top's logic. There, one launch buffer starts each
branch: to a buffer beside each slice's clock pin, to the tracker's pin, to
the ingest registers and to the query, datapath and control registers,
whose leaf trees are built below their branch. axil_clk has a trunk of its
own to the register slave. Each register group of the top, the register
slave included, has a second branch for its clock gates, delayed to the
same arrival as the first. Each branch is delayed to one arrival at SS,
counting a partition's insertion from its timing view, so that the
partitions' registers lie within 70 ps of each other, and each branch's
arrival is also reported at FF, where hold is met on every path between
levels.

9. Timing and power budgets
===========================

Setup and hold are met at SS, 0.63 V, 100 C, and hold also at FF, with 5%
OCV and uncertainty of 30 ps setup and 10 ps hold. The port budgets are
given in the following table.

==========  ============  =============  =========
Interface   Input delay   Output delay   Clock
==========  ============  =============  =========
s_bin*      400 ps        400 ps         clk
s_qry_*     450 ps        450 ps         clk
m_chn_*     500 ps        500 ps         clk
s_axil_*    900 ps        900 ps         axil_clk
==========  ============  =============  =========

The port budgets are in ps and are the same in both grades, since the
neighbouring blocks keep their own output and input times. The partitions'
budgets are given in the following table. They count from the mean clock
arrival at the partition's port registers. In both grades a partition
output may use 200 ps from its clock and a partition input must arrive
300 ps before the edge, so the 91 ps of the faster grade come out of the
top's route. 150 ps remain in both for uncertainty, skew between partitions
and OCV.

=========  ============  =============  ===========
Mode       Input delay   Output delay   Top's route
=========  ============  =============  ===========
func       700 ps        800 ps         350 ps
func_1100  609 ps        709 ps         259 ps
=========  ============  =============  ===========

The 259 ps follow from the flat paths of the release 1.2 layout timed at
909 ps. Its worst route between partitions, from the tracker's mg_cand to
slice 3, took 549 ps in a string of 14 small buffers that repair had left
at 1.0 GHz, and its other routes between levels took under 250 ps. A
layout built for 909 ps drives that route with fewer and larger buffers.

The list update is bounded as a path, the same in every mode. It is at most
650 ps in the base and at most 800 ps in revision B, which keeps 200 ps and
350 ps against 1.0 GHz and 109 ps and 259 ps against 1.1 GHz. The base's
bound leaves room for the cost of revision B's margin compare on fixed
spares (107 ps in release 1.2). The layout also keeps bin_qualifies'
fan-out to every tap within 300 ps. The slack is read at the list's flops
and at the enable pin of any clock gate that the loop reaches.

Power is recovered in two steps. At placement, cells on paths with slack
are downsized and buffers that are no longer needed are removed. After
routing, SLVT and LVT cells move to RVT where setup at SS allows. The list
update's cells keep their synthesized size and threshold through both.

Static IR drop is within 3% per rail, shared as 1.0% inside a partition and
2.0% in the top grid, with 1.2 mW for each fakeram_256x64 and 2.0 mW for the
fakeram7_64x256, read at TT on the testbench's workload. The top's supply
pins are the pieces of its M9 straps under a bump grid of 38 um for each
rail, VDD and VSS offset by half a pitch in both directions; the chip's
bump pads are round, 19 um across, 26.9 um apart between rails. SLVT cells
are at most 32% of the cells of each level, and LVT cells are not limited.

Power is measured in func_1100, on the workload run at 909 ps, and the
block stays at most 104 mW. The 1.0 GHz figure is given beside it.

9.1 Closing the 1.1 GHz grade
-----------------------------

The release 1.2 layouts, timed at 909 ps, missed setup at SS in every
level. Their worst paths by class are given in the following table
(worst slack, failing ends, levels of logic and the share of RVT, LVT and
SLVT cells on the worst path), with the figure that each class must gain
and the means chosen for it.

=======  ========================  ======  =====  ======  ========  =====  ===========================
Level    Class                     Worst   Ends   Levels  R/L/SL %  Gain   Means
=======  ========================  ======  =====  ======  ========  =====  ===========================
slice    merge to candidates       -68.9   21     10      90/0/10   69     thresholds, repair at 909
slice    multiply-accumulate       -63.4   120    21      24/38/38  64     synthesis and placement
                                                                           at 909, then SLVT
slice    ingest                    -57.0   39     18      39/56/6   57     thresholds, repair at 909
slice    phase to MACs             -53.5   46     28      0/50/50   54     synthesis and placement
                                                                           at 909, then SLVT
tracker  merge                     -65.2   70     22      5/32/64   66     synthesis at 909, SLVT
tracker  partial power to list     -51.9   1      22      14/5/82   52     synthesis at 909
tracker  twiddle                   -36.5   10     18      100/0/0   37     thresholds
top      bin tuser to ingest       -53.6   9      16      19/19/62  54     repair at 909 (about
                                                                           150 ps of port buffers)
top      m_chn_tready to gates     -43.9   15     8       12/75/12  44     repair at 909
top      tracker to slices         -33.5   2      14      93/7/0    34     repair at 909 (14 buffers
                                                                           in the route)
top      channel outputs           -17.8   5      8       38/38/25  18     repair at 909
=======  ========================  ======  =====  ======  ========  =====  ===========================

The slice's port paths kept their slack at 909 ps (sb_valid +7.4 ps,
bin_tvalid +17.4 ps), since the partition keeps its own 300 ps for inputs
in both grades. The means are used in the order thresholds, then placement
and repair at the grade's period, then RTL. Every class above is a path
whose cells the layout can change, so the plan holds no RTL change unless
a layout built for 909 ps still misses. The layout is therefore built with
synthesis, placement, the tree's repair and routing all at 909 ps, and the
1.0 GHz grade is then met with at least the same slack, since its port
budgets inside each level are those of the faster grade or looser. Built
so, every level met both grades at its first layout, with no RTL change.

Hold gets worse as thresholds fall. Flip-flops that launch between levels
and the top's channel buffers stay RVT where their hold at FF is within
10 ps. The top's hold cells of release 1.2 are given by the start and end
of their chain in the following table (971 cells, make hold-classes).

=========================================  =====
Chain                                      Cells
=========================================  =====
slices' res_data and res_mag to u_gather   357
s_binK_tdata to slice K's bin_tdata        315
scan paths between the top's registers     159
other s_bin* inputs to the top's logic     57
s_qry_tdata to u_query                     54
other                                      29
=========================================  =====

10. Throughput
==============

Ingest takes one bin per cycle. With back-to-back queries and output tready
high, one 32-port vector leaves every 16 cycles, also while merges run. The
sustained workload run of the testbench prints ``FIGURE bin_cycles`` and
``FIGURE subband_cycles``, whose goals are 1.0 and 16.0.

11. Revision
============

The RTL of this revision is frozen at commit 661dddf. A later change to the
RTL needs a reason from a sign-off report, a design review or a failing
test, and keeps the port traces of the bench runs unchanged where the
function does not change.

Release 1.1 changes the RTL only to put a clock gate in front of each
memory (section 5.1). The function does not change, so the port traces of
every bench run must equal those of release 1.0 (commit 667b58a).

12. Revision B
==============

Revision B adds a displacement margin to the strongest-bin list of
section 2.2. A bin that would push the last entry out of a full list must
exceed that entry's power by a set fraction of it, so that a listed tap is
not replaced by a bin of nearly the same power. Both revisions ship. The
base revision is the frozen RTL of section 11, and revision B is built from
it by a patch. With MARGIN at 0 and in the functional mode, revision B gives
the same values at every port in every cycle as the base revision. The scan
chains are the same in both revisions, since MARGIN takes two spare
flip-flops already in the tracker's chains.

12.1 Displacement rule
----------------------

Let P_last be the power of entry 7 of a full list and P the power of a
qualifying bin. The bin is inserted only if P > P_last + M, where the
margin M is P_last shifted right by the number of bits that MARGIN selects.
The shift is logical on the 21-bit power and drops the bits shifted out, so
a last entry of 200,007 has a margin of 25,000 at MARGIN 1. The margins are
given in the following table.

======  ===========
MARGIN  Margin M
======  ===========
0       0
1       P_last >> 3
2       P_last >> 2
3       P_last >> 1
======  ===========

A bin that passes the rule is inserted as in section 2.2, at the first entry
whose power it strictly exceeds, and entry 7 falls out. A bin that fails the
rule is dropped, even when it is stronger than entries above entry 7,
because its insertion would still push entry 7 out. The slices receive the
same decision, so their candidate lists keep matching the tracker's list.

The margin applies to a full list only. While entry 7 is invalid, a
qualifying bin is inserted as in the base revision, since it displaces no
entry. Which bins enter a list that is not full is set by NOISE_FLOOR
alone.

MARGIN is sampled by each bin at its compare with entry 7. A write that
reaches the tracker while a window runs therefore applies from a later bin,
and the bins of one window can be compared with either value.

12.2 Outcomes at the edges
--------------------------

The outcomes for a full list whose entry 7 holds 200,000 are given in the
following table. The last row is a list with entry 7 invalid, where P_last
is the power of the weakest valid entry, and holds for every MARGIN.

=================  ===========  ==========  ==========  ==========
MARGIN             P_last + M   P = P_last  P = P_last  P = P_last
                                + M - 1     + M         + M + 1
=================  ===========  ==========  ==========  ==========
0                  200,000      dropped     dropped     inserted
1                  225,000      dropped     dropped     inserted
2                  250,000      dropped     dropped     inserted
3                  300,000      dropped     dropped     inserted
entry 7 invalid                 inserted    inserted    inserted
=================  ===========  ==========  ==========  ==========

12.3 Register field
-------------------

MARGIN is bits 5:4 of TRK_CTRL, reached over the register bus like the
other tracker registers and cleared by reset. The field in each revision is
given in the following table.

==============  =========================================================
Revision        TRK_CTRL[5:4]
==============  =========================================================
base            reserved, with writes ignored and the bits read as 0
B               MARGIN, read and write, reset 0, read back as written
==============  =========================================================

12.4 Building a revision
------------------------

The RTL, constraints and scripts of the base revision are not changed, so
that make rebuilds the base's database. Revision B is held as a patch of
the RTL and a patch of the testbench, which make applies to copies under
build/rev_b. A patch that does not apply exactly fails its target. The make
variable REVISION selects the revision of the bench and synthesis targets.
It is A for the base, the default, and B for the patched copies. The
targets are given in the following table.

====================  ==================================================
Target                Result
====================  ==================================================
rtl-rev_b             RTL of revision B in build/rev_b/rtl
tb-rev_b              testbench of revision B in build/rev_b/tb
revision-bench        every bench run of REVISION, and for revision B
                      also the run +test=margin
revision-synth        the tracker's netlist of REVISION
trace-compare-rev_b   port traces of revision B with MARGIN at 0 against
                      the base, run by run
function-rev_b        the sign-off command's function checks of
                      revision B
====================  ==================================================

The run +test=margin writes and reads MARGIN through the AXI4-Lite port,
and for each value sounds fresh users with bins at P_last + M - 1,
P_last + M and P_last + M + 1 and with a free entry 7. The trace comparison
leaves out the run +test=regs, which writes ones to TRK_CTRL and so sets
MARGIN to 3 in revision B.

12.5 Implementation
-------------------

The change lies in the tracker and adds no port to it, because bits 5:4 of
the register write data already reach the tracker registers. It adds the
logic given in the following table.

==================  ====================================================
Module              Addition
==================  ====================================================
srs_tracker_regs    two flip-flops for MARGIN, with its write and read
                    paths
srs_list_update     shift select of entry 7's power, a carry-save stage
                    of the bin power, entry 7's power and the margin,
                    their sign, and the enable gate of the insertion
srs_tracker         MARGIN from the registers to the list update
==================  ====================================================

The enable gate takes the place of the qualifying flag in the insertion
enables and in the decision, so the added compare runs beside the list
compare of the list-update loop. Entry 7 counts as full only while it holds
an entry of the current window, as in the base's insertion, so the first
bin of a window is never held to the last window's entry 7.

The ECO can add no clock gate to the frozen clock tree of the base. The two
MARGIN flip-flops therefore take no gate and keep their load enable in
their data path, and revision B has the base's clock gates and no other.
Its reference netlist is synthesized with the MARGIN flip-flops excepted
from gate inference.

13. Spare cells
===============

Every level carries spare cells in its base layers, so that a later change
can be made in the metal and via layers alone. Release 1.2 builds revision
B of section 12 in this way (section 13.4).

13.1 Clusters
-------------

Spares sit in clusters of the same 17 cells, all RVT. The kit has no
multiplexer cell, so AO22 and AOI22 take that role. A cluster is given in
the following table.

==========================  ======  =========================================
Cell                        Count   Use
==========================  ======  =========================================
INVx1, INVx2                1, 1    inversion, a QN output turned to Q
BUFx2, BUFx4                1, 1    repeaters
NAND2x1, NOR2x1             1, 1    gates
AOI22x1, OAI22x1, AO22x1    1 each  multiplexers, hold selects, resets
XOR2x1, XNOR2x1             1, 1    compares and sums
FAx1, MAJx2                 1, 1    adders
SDFHx1                      2       flip-flops, D tied low
TIEHIx1, TIELOx1            1, 1    ties of the cluster
==========================  ======  =========================================

A cluster covers about 2.4 um2. The clusters take 2% of each level's logic
cells, counted after global placement, on an even grid over the partition
core, or over the top's ingest and logic fences in proportion to their
area.

Spares are created after global placement at legal sites near their
cluster's grid point, as fixed cells. Gate inputs are tied to the
cluster's TIELO and gate outputs are left open. Gates, ties and the tie
nets are dont_touch, which keeps them out of buffering, resizing and
threshold swaps. The flip-flops are connected to the ungated clock port,
so that the tree is built with them as sinks, and to scan_en. They are
stitched into their level's scan chains with the other flip-flops. They
stay free of dont_touch through the tree stage, since the tree builder
stops at a dont_touch sink, and are held by dont_touch from the first
repair after the tree on. Recovery at placement leaves them out by name.
The top's spare flip-flops have a branch of their own in the trunk, which
is balanced to the common arrival as the other branches are.

13.2 List field
---------------

The tracker also holds a list field, a block of SLVT spares placed at the
centre of the list-update cone (the list registers and the logic behind
their D pins). It is sized for the displacement margin of section 12:
revision B's list cone mapped onto the spare kinds takes 204 to 215 cells, and
the field holds about 1.5 times each kind, with stronger drives for the
fan-out of the insertion enables. The field is given in the following
table.

==========  =====  ==========  =====  ==========  =====
Cell        Count  Cell        Count  Cell        Count
==========  =====  ==========  =====  ==========  =====
FAx1        30     INVx1       77     AOI22x1     9
AO22x1      60     INVx2       9      OAI22x1     16
AO22x2      8      INVx3       8      MAJx2       5
NOR2x1      87     NAND2x1     44     XOR2x1      6
NOR2x2      8      NAND2x2     8      XNOR2x1     4
BUFx2       4      BUFx4       4      TIELOx1     25
==========  =====  ==========  =====  ==========  =====

One TIELO serves each group of 16 field cells. The base keeps the list
update to 650 ps at layout, and the fan-out of bin_qualifies to the list
registers to 300 ps, because revision B's enable gate enters the list
update at bin_qualifies (section 12.5). Sign-off still reads 800 ps for
the list update.

The margin compare reads the power of the list's last entry (list_power
bits 147 to 167). Those 21 flip-flops are placed on SDFHx3 in the base,
since revision B adds its load to their outputs and cannot resize them.
On x1 flip-flops that load cost revision B's list update 172 ps of
clock-to-output in release 1.3's first layout.

13.3 Cost
---------

Spares count in utilization, and each partition's outline is sized with
them at 52%. The spare report (make spare-report) gives each level's
spares by cell, free and used, with their area, leakage at TT and the
clock power of the spare flip-flops (clock pin capacitance and internal
energy at 0.7 V and 1 GHz). It fails when a spare of the placed layout is
missing from the final layout, has another cell or has moved. The cost of
each level is given in the following table (run 22).

===========  ======  ========  ========  ===========  ========
Level        Spares  Of logic  Area um2  Leakage uW   Clock uW
===========  ======  ========  ========  ===========  ========
srs_slice    425     2.0%      59.4      0.06         41.9
srs_tracker  650     5.4%      74.5      4.30         23.5
edinal_srs   323     2.0%      45.2      0.05         31.8
===========  ======  ========  ========  ===========  ========

With four slices, the block holds 2,673 spares of 77.4 um2 more cell area,
about 4.6 uW of leakage and about 0.22 mW of clock power at the workload's
TT corner.

13.4 Metal-only change
----------------------

A functional change is first made as a patch of the RTL. The patch of
cells is found from the synthesized netlist of the changed RTL against the
base layout (eco/cone_patch.py). Its logic is then mapped onto the spare
kinds alone, timed by the base's arrival and required times at its ports
(eco/spare_patch.py, eco/patch_timing.tcl). Each mapped cell is given to
the free spare of its kind nearest to the pins it will share nets with,
the list cone first and from the list field, then the flip-flops, then
the rest (eco/eco_spares.tcl). Where the field has run out of a kind, a
list cell takes a field spare of the same function in another drive. The
patch reads ahead of a weak base inverter (INVxp33, INVxp67) and inverts
in its own logic. A flip-flop of the patch becomes a spare flip-flop,
whose QN keeps its scan net and whose D leaves its tie. Only the nets whose
pins change are routed again, on M2 to M4, with every other wire held as
it stands (eco/held_route.py). A changed net whose base wiring reaches
above M4 keeps that wiring where it still joins its pins, and only its new
connections are routed, so the change does not reach M6. A pin that the
kept wiring shuts in has the kept wiring around it released and routed
again. No cell is added, removed, moved or resized.
