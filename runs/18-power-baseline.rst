.. ===========================================================================
.. 18-power-baseline.rst    where the power of release 1.0 goes
.. ===========================================================================

================================
Run 18: Where the Power Goes
================================

1. Cause
========

Release 1.0 (commit 667b58a) draws 139.2 mW at TT on the testbench's
workload, by the sign-off command. Clock gating with the kit's integrated
gate (ICGx2_ASAP7_75t_R) on registers and SRAMs is planned to bring the
block under 104 mW, 35.2 mW less. This run measures, before any change,
how the 139.2 mW divides among the SRAMs, the registers, the clock network
and the rest, how often each SRAM is accessed and each gated register
holds its value in the workload, and how much of the power gating can
reach. No design file changed, and no layout or sign-off run was made.

2. Inputs and Method
====================

Every figure comes from the clean rebuild of release 1.0 of run 17, whose
final DEFs are the
release's (MD5 prefixes: top 3c2ff747, slice 10bc7059, tracker bf4fc2b3),
and whose sign-off run of each level hashed the same DEF. Its power runs
are those of the release: the run ``+test=workload`` (6,176 cycles of clk at
1 ns) on each level's final netlist without cell delays, TT corner, func
mode, extracted parasitics, the whole run as the window, since no
configuration names a window (``[power]`` sets only ``macro_mw``). A slice's
activity is taken from u_slice0 alone, and the top counts each slice and
the tracker at the power of its own run. The power check of the top's
report.json, and a note of the slice's, read as follows.

.. code-block:: text

   edinal_srs  power  pass, 631.2 s
     annotated  100 % (at least 95), of 106485 pins
     total      139.2 mW on the run test=workload, mode func, corner TT
     note       each srs_slice counts with the 30.28 mW of its own run
     note       each srs_tracker counts with the 8.41 mW of its own run
   srs_slice   power  pass, 595.8 s
     note       the power of fakeram_256x64 is only what Liberty and
                power.macro_mw state, if anything, so power and IR drop
                are estimates

Three scripts and a monitor were written for this run (commit c4dbe23), and
the following was run, in a build folder of its own on cores 8 to 11
with at most 4 threads.

* ``scripts/power_groups.py`` on each level's sign-off run and final DEF
  (and again on the routed Verilog netlists, with the same result), the top
  with both partitions: section 3.
* The 1.0 RTL in a worktree of 667b58a, built by the
  simulator from ``tb/files.f`` with ``scripts/access_monitor.sv`` and a
  hold monitor written by ``scripts/hold_share.py monitor`` from the trial
  netlists, with ``--x-initial unique --x-assign unique`` as sign-off
  builds it, and run as sign-off runs it:
  ``bench +verilator+seed+1 +test=workload +period_ns=1``. The run printed
  the sign-off run's lines unchanged (``6176 cycles, 44 windows, 0 bin
  errors, 351 vectors, 131 queries``, ``BENCH PASS``): sections 4 and 5.
* ``scripts/gating_reach.py`` on those results and the TT Liberty files:
  sections 6 and 7.

Instances are grouped by cell name: fakeram* are SRAMs; DFF*, SDF*, DHL*
and DLL* are registers; the clock network is every buffer, inverter or
clock gate reached from a clock port of the level's SDC (clk, and axil_clk
in the top) through such cells alone, traced net by net in the routed DEF,
so that its cells are those whose output net is a clock net; the rest is
combinational. The tree builder's names would not do for the top: its
traced network has 183 cells, of which only 130 are named clkbuf_*; the
other 53 are the structured tree's trunk, branch launch and branch delay
buffers (clk_trunk*, clk_u_slice*, clk_ingest_clock_delay* and so on). In
the partitions the traced cells are exactly the 143 and 76 clkbuf_* cells.
Every traced tree ends on registers, SRAM clock pins and, in the top, the
partitions' clk pins, and on nothing else.

3. Power by Group
=================

The sign-off command adds ``power.macro_mw`` of each level's configuration
to every SRAM instance, beside what Liberty gives it: 1.2 mW for each
fakeram_256x64 and 2.0 mW for the fakeram7_64x256, the IR budget of the
specification (section 9). It appears in power_mw and macro_power_mw but
in none of the internal, switching and leakage figures, and it is shown
apart as "SRAM, added". The power of one slice, in mW, is given in the
following table.

================  ======  =========  =========  =======  ======
Group             Cells   Internal   Switching  Leakage  Total
================  ======  =========  =========  =======  ======
SRAM              4       10.786     0.050      0.516    11.352
SRAM, added       4                                      4.800
registers         5,761   7.512      0.519      0.004    8.035
clock network     143     0.998      1.986      0.000    2.984
combinational     51,850  1.058      2.035      0.014    3.107
total             57,758  20.355     4.590      0.533    30.278
================  ======  =========  =========  =======  ======

The power of the tracker, in mW, is given in the following table.

================  ======  =========  =========  =======  ======
Group             Cells   Internal   Switching  Leakage  Total
================  ======  =========  =========  =======  ======
SRAM              1       2.692      0.006      0.129    2.827
SRAM, added       1                                      2.000
registers         1,958   2.292      0.023      0.002    2.317
clock network     76      0.345      0.681      0.000    1.025
combinational     26,442  0.089      0.143      0.009    0.241
total             28,477  5.418      0.853      0.140    8.410
================  ======  =========  =========  =======  ======

The power of the top's own cells, in mW, is given in the following table.
The top has no SRAM.

================  ======  =========  =========  =======  ======
Group             Cells   Internal   Switching  Leakage  Total
================  ======  =========  =========  =======  ======
registers         4,774   5.444      0.071      0.001    5.516
clock network     183     0.989      1.709      0.000    2.698
combinational     86,692  0.565      0.858      0.022    1.446
own cells         91,649  6.998      2.638      0.024    9.660
================  ======  =========  =========  =======  ======

The block, the top's own cells with four slices and the tracker, is given
in mW in the following table. The SRAM rows and the total rest on the
SRAMs' typical-only views and are estimates.

================  =========  =========  =======  =======  ======
Group             Internal   Switching  Leakage  Total    Share
================  =========  =========  =======  =======  ======
SRAM              45.837     0.207      2.191    48.235   34.7%
SRAM, added                                      21.200   15.2%
registers         37.785     2.168      0.019    39.972   28.7%
clock network     5.325      10.334     0.000    15.660   11.3%
combinational     4.888      9.141      0.085    14.114   10.1%
total                                            139.181
================  =========  =========  =======  =======  ======

Every group and every total equals the report's figure: the power, the
internal, switching and leakage power, and the clock, sequential,
combinational and macro power (``power_mw`` to ``macro_power_mw``) agree
to under 0.0001 mW at each level, and the block total equals the top's
``power_mw``. The script prints each difference, as in this excerpt of the
top's lines:

.. code-block:: text

   against report.json         report    groups      diff  diff %
   power_mw                   139.181   139.181   +0.0000  +0.00%
   clock_power_mw               2.698     2.698   +0.0000  +0.00%
   sequential_power_mw          5.516     5.516   -0.0000  -0.00%
   macro_power_mw             129.521   129.521   +0.0000  +0.00%
   block total 139.181 mW against power_mw 139.181 of the top: +0.0000 mW (+0.00%)

The SRAMs draw almost all of their power at the clock pin. Their Liberty
views give the clock pin 1.345 pJ on each edge, rising or falling, with
ce_in high or low, 2.690 mW at 1 GHz, against 2.697 mW of internal power
per macro in total; the signal pins add 0.013 pJ a transition. The 17
clock pins make 45.7 mW of the block, a third of it, whether the memories
are accessed or not. The registers' clock pins are most of the registers'
power as well: at the kit's 1.21 fJ a cycle (section 6) the slice's 5,761
flip-flops draw 6.97 mW at their clock pins of the 7.51 mW of the group's
internal power. The 21.2 mW added by ``macro_mw`` is a fixed allowance
that no activity changes, so gating cannot reach it.

4. SRAM Accesses
================

``scripts/access_monitor.sv`` is bound by module name to both SRAM models
and counts, at each rising edge of the macro's clock, whether ce_in and
we_in were high before it, over the whole run, as the power run's window
is. Its counts per macro instance over the 6,176 cycles are given in the
following table; idle is the share of cycles with ce_in low.

===========================================  ===============  =====  ======  ===  =====  =====
Instance                                     Macro            ce     Share   we   Share  Idle
===========================================  ===============  =====  ======  ===  =====  =====
u_slice0.u_banks.g_bank[0].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice0.u_banks.g_bank[1].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice0.u_banks.g_bank[2].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice0.u_banks.g_bank[3].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice1.u_banks.g_bank[0].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice1.u_banks.g_bank[1].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice1.u_banks.g_bank[2].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice1.u_banks.g_bank[3].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice2.u_banks.g_bank[0].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice2.u_banks.g_bank[1].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice2.u_banks.g_bank[2].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice2.u_banks.g_bank[3].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice3.u_banks.g_bank[0].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice3.u_banks.g_bank[1].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice3.u_banks.g_bank[2].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_slice3.u_banks.g_bank[3].u_ram.u_macro     fakeram_256x64   1,638  26.5%   143  2.3%   73.5%
u_tracker.u_list_ram.u_macro                 fakeram7_64x256  439    7.1%    44   0.7%   92.9%
===========================================  ===============  =====  ======  ===  =====  =====

The 16 gain banks count the same, instance by instance: reconstruction
reads the banks in turn, one a cycle, while subbands are built, and the
merges' reads and writes fall alike in every bank and every slice. The
list memory is accessed in about one cycle of 14 and written 44 times, as
many as the run has windows. The shares equal the sign-off run's own
activity on the final netlists, ce_in high 26.5242% and 7.10874% of the
time and we_in 2.3156% and 0.712493% (activity.tcl of the slice and the
tracker), so the RTL and the netlists agree on the memories' enables.

5. Held Registers
=================

The trial synthesis with clock gating (tools/synth.tcl with gating on,
working RTL with the SRAMs' gates, register names as in 1.0) has 286 gates
over 3,130 of the slice's 5,761 flip-flops and 72 over 820 of the
tracker's 1,958, besides one gate per SRAM. Its script excepts u_list.*,
slice_insert*, slice_slot* and slice_parity* from gating and gates no set
under 4 bits. Each gate named clockgate$_N drives a set of
flip-flops through GCLK, and the flip-flops are grouped by RTL register,
their names less the bit index and the $_DFF suffix. The trial keeps the
1.0 register names, so each register was watched in the 1.0 RTL run.

The measure is the share of cycles in which the register's value does not
change from one rising edge to the next: an enable that is off holds the
value, but a value can also be loaded again unchanged, so the measure is
an upper bound of the share with the enable off. "Held" is for the whole
register; "by gate" is for each gate's own bits, weighted by bits, which is
what a gate can stop and is used in section 7. A gate that also drives bits
of another register can hold less than the register does (u_merge.busy
shares its gate with u_merge.step). The four slices agree within the range
shown. The slice's gated registers are given in the following table.

================================  =====  =====  ======  ============  =======
Register (srs_slice)              Bits   Gates  Held    Range, 4      By gate
================================  =====  =====  ======  ============  =======
u_macs.recon_user                 6      1      98.2%   98.2-98.2%    98.2%
u_merge.step                      5      1      83.6%   83.6-83.6%    83.6%
u_merge.user                      6      1      99.3%   99.3-99.3%    99.3%
u_merge.smooth_q                  2      1      100.0%  100.0-100.0%  99.3%
u_macs.tw_valid_q                 8      1      99.7%   99.7-99.7%    95.3%
u_merge.busy                      1      1      98.6%   98.6-98.6%    83.6%
u_merge.cand_parity               1      1      99.3%   99.3-99.3%    99.3%
u_ingest.bin_q                    128    11     39.8%   39.8-39.8%    45.6%
u_macs.res_mag                    21     2      98.0%   97.7-98.2%    98.0%
u_macs.g_mac[3].u_mac.acc_im      44     4      11.6%   11.3-12.1%    57.5%
u_macs.g_mac[3].u_mac.acc_re      44     6      11.8%   11.5-12.0%    56.9%
u_macs.g_mac[2].u_mac.acc_im      44     6      11.8%   11.6-12.0%    56.4%
u_macs.g_mac[2].u_mac.acc_re      44     6      11.7%   11.5-12.0%    56.2%
u_macs.g_mac[1].u_mac.acc_im      44     6      12.0%   11.3-12.6%    56.5%
u_macs.g_mac[1].u_mac.acc_re      44     4      11.8%   11.3-12.4%    58.0%
u_macs.g_mac[0].u_mac.acc_im      44     4      11.4%   11.2-11.5%    59.3%
u_macs.g_mac[0].u_mac.acc_re      44     4      11.4%   11.2-11.6%    59.4%
u_macs.tw_im_q                    80     7      94.8%   94.8-94.8%    94.9%
u_macs.tw_re_q                    80     8      94.8%   94.8-94.8%    94.9%
u_cand.cand_q                     2,048  192    85.6%   85.6-85.6%    95.8%
u_merge.op_q                      16     3      99.4%   99.4-99.4%    99.4%
u_merge.cand_map_q                24     3      99.4%   99.4-99.4%    99.4%
u_macs.res_data                   352    31     94.9%   94.9-94.9%    94.9%
================================  =====  =====  ======  ============  =======

The tracker's gated registers are given in the following table.

================================  =====  =====  ======  =======
Register (srs_tracker)            Bits   Gates  Held    By gate
================================  =====  =====  ======  =======
u_merge.mg_user                   6      1      99.3%   99.3%
u_merge.merge_user                6      1      99.3%   99.3%
u_twiddle.tw_valid                8      1      99.7%   95.3%
u_twiddle.tap_valid               8      1      99.7%   99.7%
u_merge.mg_smooth                 2      1      100.0%  99.3%
u_merge.smooth_used               2      1      100.0%  99.4%
u_twiddle.command_index           7      1      94.9%   94.9%
u_twiddle.command_user            6      1      98.2%   98.2%
u_merge.max_age_used              3      1      100.0%  99.8%
u_merge.cand_valid                8      1      99.8%   99.3%
u_merge.tap_valid                 8      1      99.8%   99.8%
u_merge.window_age                5      1      76.6%   76.6%
u_merge.mg_parity                 1      1      99.3%   99.3%
u_merge.merge_parity              1      1      99.3%   99.3%
u_regs.noise_floor                21     2      100.0%  100.0%
u_twiddle.tw_re                   80     8      94.8%   94.9%
u_twiddle.tap_delay               56     5      98.2%   98.2%
u_merge.tap_delay                 56     5      99.4%   99.4%
u_merge.tap_power                 168    15     99.4%   99.4%
u_merge.tap_age                   24     3      99.6%   99.7%
u_merge.cand_power                168    15     99.3%   99.3%
u_merge.cand_delay                56     6      99.3%   99.3%
u_twiddle.tw_im                   80     7      94.8%   94.9%
u_merge.mg_op                     16     3      99.4%   99.4%
u_merge.mg_cand                   24     3      99.4%   99.4%
================================  =====  =====  ======  =======

By module, weighted by bits, the gated registers are summarised in the
following table.

============  ==========  =========  =====  =====  ======  =======
Level         Module      Registers  Bits   Gates  Held    By gate
============  ==========  =========  =====  =====  ======  =======
srs_slice     u_cand      1          2,048  192    85.6%   95.8%
srs_slice     u_ingest    1          128    11     39.8%   45.6%
srs_slice     u_macs      14         899    90     62.4%   80.4%
srs_slice     u_merge     7          55     11     97.9%   97.6%
srs_tracker   u_merge     17         554    60     99.2%   99.2%
srs_tracker   u_regs      1          21     2      100.0%  100.0%
srs_tracker   u_twiddle   7          245    24     96.0%   95.9%
============  ==========  =========  =====  =====  ======  =======

The accumulators hold in only 12% of the cycles as whole registers, since
their low bits move with every product, but their gates split them into
sets of 7 to 11 bits, whose upper sets hold more often (57% by gate). The
candidate store, two thirds of the slice's gated bits, holds 95.8% by gate.
The ungated registers, with no load enable in the RTL, hold less in the
slice (2,631 bits, 40% bit-weighted; the 1,280-bit ingest delay line moves
in 75% of the cycles) and much more in the tracker (1,138 bits, 89%; for
example u_merge.power_step, 184 bits, 97.9%); those of the tracker would
need an enable in the RTL before synthesis could gate them.

6. Clock-Pin Energies and Gate Size
===================================

The clock pins' energies are read from the TT, RVT Liberty at 20 ps of
input slew, adding the VDD and VSS tables of each internal_power group, as
the sign-off power engine does: a small run of that engine on one DFFHQNx1
with D held and an ideal clock, of zero slew, gave 1.23 fJ a cycle, where
the tables give 1.21 fJ at 5 ps and 1.17 fJ at 20 ps. A held flip-flop has
D equal to Q; the tables move by under 3% between 10 and 40 ps. The gate's
output is taken at an 11.52 fF load, about a gate of 12 flip-flops and its
wire. The energies per edge are given in the following table (fJ, and fF
for the pin).

=====================================  ======  ======  =====  ========
Clock pin                              Rise    Fall    Cycle  Pin (fF)
=====================================  ======  ======  =====  ========
DFFHQNx1_ASAP7_75t_R, held             0.583   0.591   1.174  0.475
DFFHQNx1_ASAP7_75t_R, loading          0.000   0.939   0.939
SDFHx1_ASAP7_75t_R, held               0.602   0.609   1.210  0.477
SDFHx1_ASAP7_75t_R, loading            0.000   0.989   0.989
ICGx2_ASAP7_75t_R CLK, enable on       0.000   0.826   0.826  2.189
ICGx2_ASAP7_75t_R CLK, enable off      0.110   0.228   0.338
ICGx2_ASAP7_75t_R GCLK out, on         0.000   0.797   0.797
fakeram_256x64 and fakeram7_64x256     1,345   1,345   2,690  25.0
=====================================  ======  ======  =====  ========

The SRAM rows are estimates: typical-only views, with one energy for
every edge. One SRAM clock pin draws as much as 2,200 flip-flop clock
pins.

A gate of N flip-flops that hold in a share h of the cycles saves
N h E_ff a cycle at their clock pins, and costs its own clock pin,
h E_off + (1 - h) E_on. The least N for which the gate pays, from the pins
alone, is given in the first two columns of the following table. The last
two add the gate's 2.19 fF clock pin, which switches on the net above it in
every cycle, and its GCLK output on enabled cycles to its cost, and each
flip-flop's 0.48 fF clock pin to its saving.

==========  ==============  ============  ==============  ============
Held share  DFFHQNx1, pins  SDFHx1, pins  DFFHQNx1, caps  SDFHx1, caps
==========  ==============  ============  ==============  ============
1.00        0.29            0.28          1.00            0.98
0.95        0.32            0.32          1.10            1.08
0.90        0.37            0.36          1.22            1.18
0.75        0.52            0.51          1.64            1.60
0.50        0.99            0.96          2.92            2.84
0.25        2.40            2.33          6.75            6.58
==========  ==============  ============  ==============  ============

By the pins alone a single flip-flop held half the time pays for a gate,
and with the capacitances three do; the wire of the gated net, which the
gate also stops, is left out on both sides. The trial's floor of 4 bits a
gate is above both at every hold share of 50% or more. Every gate of the
trial pays with the capacitances: its gates drive 5 to 12 flip-flops, and
the lowest share of a gate's bits held is 42% (low bits of an
accumulator), where the least is 3.6 flip-flops.

7. What Gating Can Reach
========================

The reach is the power that stops: the SRAMs' clock pins on their idle
cycles (section 4), the gated flip-flops' clock pins on held cycles at the
SDFHx1 held energy and the by-gate shares (section 5), and the clock tree's
leaf cells below them, each leaf cell's power shared evenly by the loads
of its net (88% of the slice's clock network power is in its leaf cells).
The gates' own cost is each register gate and each SRAM gate as in
section 6. The reach, in mW, is given in the following table.

==========================  =========  ===========  =======================
Part                        Slice      Tracker      Block (4 slices, tracker)
==========================  =========  ===========  =======================
SRAM clock pins, idle       7.906      2.499        34.124 (estimate)
register clock pins, held   3.385      0.975        14.515
clock tree leaves           1.293      0.371        5.542
SRAM clock pin leaves       0.002      0.001        0.009
gates' own cost             -0.448     -0.105       -1.897
net reach                   12.138     3.740        52.292
==========================  =========  ===========  =======================

The SRAMs alone reach 34.1 mW for 0.03 mW of gates, which brings the block
to 105.1 mW by estimate, 1.1 mW short of 104 mW; with the gated registers
and their leaves the block could reach 86.9 mW. The register part is an
upper bound, since a kept value is the measure of an enable that is off,
and the leaves are an estimate, since a gated tree is rebuilt and its
buffers move. The even share under-weights an SRAM's 25 fF pin on its leaf
net, whose own charge is 0.012 mW a macro at most. The SRAM part rests on
the views' one energy per edge: with real memories whose idle edges cost
less, gating would save less. None of the top's 4,774 registers (5.5 mW)
are counted, since no trial synthesis of the top was read.

8. Not Run and Open
===================

The scripts are in commit c4dbe23: scripts/power_groups.py, with its bad
case tests/cases/power_bad (a run whose instances.tsv is cut inside its
last line, one that has lost its last row, and one whose power_mw is 5%
over its instances; ``power_groups.py --self-test tests/cases/power_bad``
sees all three fail with status 1 and the good run pass),
scripts/access_monitor.sv, scripts/hold_share.py and
scripts/gating_reach.py. No make target runs them yet, and CI does not run
the self-test. The commands were these, with C the clean build's folder, T
the trial's and P this run's:

.. code-block:: text

   power_groups.py $C/signoff/edinal_srs $C/edinal_srs/layout/final.def \
     --config signoff/edinal_srs.toml \
     --part srs_slice=$C/signoff/srs_slice,$C/srs_slice/layout/final.def,signoff/srs_slice.toml \
     --part srs_tracker=$C/signoff/srs_tracker,$C/srs_tracker/layout/final.def,signoff/srs_tracker.toml \
     --json $P/groups/power_groups.json
   hold_share.py monitor $T/synth_srs_slice/srs_slice.v $T/synth_srs_tracker/srs_tracker.v \
     --scope srs_slice=edinal_srs_tb.dut.u_slice0,...,edinal_srs_tb.dut.u_slice3 \
     --scope srs_tracker=edinal_srs_tb.dut.u_tracker --out $P/sim/hold_monitor.sv
   (the simulator on tb/files.f of 667b58a, access_monitor.sv, hold_monitor.sv;
    the bench with +verilator+seed+1 +test=workload +period_ns=1 > $P/sim/workload.log)
   hold_share.py table (the same netlists and scopes) --log $P/sim/workload.log \
     --json $P/sim/hold.json
   gating_reach.py --groups $P/groups/power_groups.json --hold $P/sim/hold.json \
     --log $P/sim/workload.log --netlist srs_slice=... --netlist srs_tracker=... \
     --seq-lib asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
     --sram-lib fakeram_256x64.lib --sram-lib fakeram7_64x256.lib

The build of the bench with the monitors took 25 minutes, and the run
0.3 s.

Not run: no sign-off run, no layout and no synthesis; the trial synthesis
was read as it stood. The activity behind the groups is the sign-off
run's, from u_slice0 for every slice; the access and hold shares are from
the 1.0 RTL, all four slices, and agree with it on the SRAM enables. The
hold measure is an upper bound of the enables' off share, and the
registers' reach with it. The top's registers, the ungated registers of
the partitions and the combinational power that a gated enable's
multiplexer would no longer draw were not estimated. The glitch power that
a run without cell delays leaves out is not in any figure, as in sign-off.
