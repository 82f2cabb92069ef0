.. ===========================================================================
.. 16-tracker-bench-release.rst    the tracker's own bench, make release
.. ===========================================================================

==============================================
Run 16: The Tracker's Own Bench and Release
==============================================

1. Cause
========

Up to run 15 the tracker was tested where it stands, by the top's bench,
so that its mutants were judged at the top's ports. Five survivors of the
base (5, 7, 8, 17, 22) and six of revision B left every port trace of the
top equal (run 15, ``make mutant-traces``). The sign-off command's own
proofs, which it runs on the tracker alone with the SRAM cut out, showed
that two of them change the tracker's pins:

.. code-block:: text

   proof7.log:  Networks are NOT EQUIVALENT. ... asserted in frame 15.
   proof17.log: Output 0 of miter "proof_proof_miter" was asserted in frame 4.

Mutant 7 names candidate 4 on mg_cand for a slot whose operation is CLEAR,
which each slice ignores. Mutant 17 starts the decision register at
insert, so dec*_insert is high in the first cycle after the tracker's
reset with no bin before it, and the slices' entry lands in a candidate set
that no merge reads. Both are faults of the tracker's interface that the
slices happen to mask, and only a bench that sees the tracker's pins can
catch them. The same holds for revision B's 7 and 16.

2. The Bench
============

The sign-off command lets a hardened block have a bench of its own
(``signoff help levels``). The tracker's bench is the system bench with the
same twelve runs, built with SRS_TRACKER_BENCH (commit 83b11dd):

* the tracker is the design under test, dut;
* the rest of the top stands around it as tb/edinal_srs_shell.sv, which
  scripts/tracker_shell.py writes from rtl/edinal_srs.sv by replacing the
  tracker instance with assignments to an interface of its pins
  (tb/srs_tracker_pins.sv); the bench gives the tracker the top's own
  clock signal;
* the tracker's and the top's port assertions of sim/srs_assertions.sv
  stand as instances on the pins that the bench sees, since the sign-off
  bench may hold no bind; the project's bench keeps binding them
  (sim/srs_assertion_binds.sv).

Five tracker pin assertions were added, each from the specification's
interface between levels (section 3.1) and each seen to fire on its damaged
RTL by ``make selftest-assertions``:

=========================  ===================================  =================================
Assertion                  Rule                                 Damage that fires it
=========================  ===================================  =================================
tracker_decisions_equal    the four dec_* sets are equal        slice 3's entry inverted in bit 0
tracker_cand_unused        mg_cand is 0 on KEEP and CLEAR       CLEAR names candidate 4
tracker_merge_held         mg_* change only with mg_valid       command registers load every cycle
tracker_twiddles_held      tw_* change only in phase 0          twiddles load every cycle
tracker_twiddle_zero       zero twiddles on an invalid tap      invalid tap gets the cosine 1
=========================  ===================================  =================================

The specification now states four rules that the RTL already kept and
that section 3.1 left unsaid: candidate 0 on KEEP and CLEAR, one decision
for all four slices, dec_insert only in cycle t+7 of a bin taken at edge
t, and zero twiddles for an invalid tap. The RTL is unchanged.
``make check-tracker-shell`` holds the committed shell to its generator,
and ``make selftest-tracker-shell`` sees that check fail on a shell that
has lost one assignment; both run in CI. ``make bench-tracker`` passes all
13 runs of the project's bench in this form.

3. Function Checks
==================

``signoff run signoff/srs_tracker.toml --only coverage,mutants,gatesim``
on the new bench gave the following (working build, commit 83b11dd's
sources).

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 77 s
   PASS  gatesim      24 of 24 items passed, 170 s
   FAIL  mutants      2 of 3 items passed, 189 s
           fail pending/*: nothing fails under the pending row srs_tracker:mutants: remove the row

================  =============  =============  ==========================
Tracker           All modules    Control        Survivors (all)
================  =============  =============  ==========================
base, run 15      25 of 30       15 of 20       5, 7, 8, 17, 22
base, run 16      27 of 30       17 of 20       5, 8, 22
rev. B, run 15    24 of 30       15 of 20       6, 7, 8, 16, 21, 29
rev. B, run 16    26 of 30       17 of 20       6, 8, 21, 29
================  =============  =============  ==========================

Revision B's figures are those of its own bench alone, which is what a
release counts; its margin run, an extra bench, takes the same form. The
bars are 26 of 30 and 14 of 20. Mutants 7 and 17 (revision B: 7 and 16)
are caught by tracker_cand_unused and tracker_decision_of_bin in the
empty_user run, and the control mutants 90 and 92 are caught too. Both
pending rows were dropped, and the pending list is empty.

The survivors left are the list SRAM's enable held high (5; B: 6), whose
extra reads no reader samples, and the tracked power (8, 22; B: 8, 21,
29), which only the merge engine writes to the list SRAM and reads back.
The project's assertion list_ram_phase catches 5 in the project's bench,
but it sits on the SRAM inside the tracker, where the sign-off bench
cannot reach. That these survivors change no pin of the tracker rests on
the reasoning above and on the top's port traces (run 15); it was not
shown by a trace of the tracker's pins.

4. Release
==========

``make release`` (commit 667b58a) ran on a fresh clone with an empty
build folder, every level's sign-off run at the release bars
(``signoff run --release``). It rebuilt every layout of both revisions,
and each final DEF equals run 15's byte for byte (top 3c2ff747, slice
10bc7059, tracker bf4fc2b3, revision B tracker 710964f1), so the layout
pictures of run 15 stand (runs/images/edinal_srs_final.png and the
partitions' beside it). The GDS checksums are given in the following
table.

==================  ================================
GDS                 MD5
==================  ================================
srs_slice           d2f19dad39e9f3a51d8423f664c3e6a0
srs_tracker         e04e51951a0f8c523dae06c6d2a73a1f
edinal_srs          1abada20e101efa13255e6e6fa19bdc1
srs_tracker_rev_b   838e86fd1fb92382a75450bf11e6db13
edinal_srs_rev_b    ea0e7491a74675b11fc0b2a59ce36e70
==================  ================================

The verdicts, each at the release bars, are given in the following table.

===================  ===============  ===========================================
Level                Verdict          Checks
===================  ===============  ===========================================
srs_slice            SIGNOFF PASS     29 passed; N/A frozen, antenna, rebuilt,
                                      levels, faults
srs_tracker          SIGNOFF PASS     29 passed; N/A frozen, antenna, rebuilt,
                                      levels, faults
edinal_srs           SIGNOFF PASS     31 passed; N/A frozen, antenna, faults
srs_tracker_rev_b    SIGNOFF PASS     30 passed; N/A antenna, rebuilt, levels,
                                      faults
edinal_srs_rev_b     SIGNOFF PASS     31 passed; N/A frozen, antenna, faults
===================  ===============  ===========================================

Excerpts of the tracker's and the top's runs:

.. code-block:: text

   signoff run signoff/srs_tracker.toml --release
   PASS  mutants      2 of 2 items passed, 288 s
   PASS  gatesim      24 of 24 items passed, 273 s
   PASS  drc          3 of 3 items passed, 275 s
           note: the deck ran on 36 of the die's 60 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srs_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/edinal_srs.toml --release
   PASS  ir           2 of 2 items passed, 426 s
   PASS  drc          3 of 3 items passed, 1054 s
           note: the deck ran on 148 of the die's 740 windows; --seed draws others
           note: 74912 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=139.18 period_ns=1 setup_slack_ns=0.098579 hold_slack_ns=0.003312 timed_endpoints=2280
   SIGNOFF PASS edinal_srs: 31 passed; not applicable: frozen, antenna, faults

The mutant scores at the release bars (26 of 30 and 14 of 20) are given in
the following table.

==================  =============  =============
Level               All modules    Control
==================  =============  =============
srs_slice           29 of 30       16 of 20
srs_tracker         27 of 30       17 of 20
edinal_srs          28 of 30       20 of 20
srs_tracker_rev_b   26 of 30       17 of 20
==================  =============  =============

Every figure of the record equals run 15's within the record's tolerance,
so runs/signoff.csv is unchanged; the tracker's power under its own bench
reads 8.41 mW, as under the top's bench, since the stimuli are the same.
CI (``.ci/run`` with HOME unset) passed on a fresh clone of 667b58a, in
1,316 s of steps.

The project's own checks that ``make release`` ends with passed, as did the
floorplan check and the list-update slack (272.9 ps against the period).
The same checks were then run on revision B's layouts in the same build
(``make -k checks CHECK_LAYOUTS=`` a folder that links the base's top and
slice and revision B's tracker), which run 13 had read only on the old
5 um grid; they passed. The figures are given in the following table.

==================================  ===============  ===============
Own check                           Base             Revision B
==================================  ===============  ===============
flat timing, func and shift         0 violations     0 violations
list update, flat, SS               284.2 ps         241.8 ps
clock window, SS                    47.1 ps          47.1 ps
latest sink, SS                     481.7 ps         481.7 ps
tracker's sinks, spread at SS       25.4 ps          25.4 ps
port registers, largest offset      18.5 ps          18.5 ps
SLVT share of the block             5.3%             5.5%
scan shift                          12 chains        12 chains
reset check                         pass             pass
==================================  ===============  ===============

5. Open and Unchecked
=====================

Nothing is open: signoff/pending is empty. Within the limits and listed:

* The tracker's survivors 5, 8 and 22 (revision B: 6, 8, 21, 29) stay; no
  test shows them at the tracker's pins or the top's ports.
* The tracker's bench runs the top's RTL as a shell that a script writes;
  CI holds the committed shell to the script, but the shell is a second
  copy of the top's wiring, and only the top's own bench runs the top's
  file itself.
* tracker_twiddle_zero first fired on an unknown twiddle of its damaged
  copy; its damage now gives an invalid tap the cosine 1, a known wrong
  value, on which it fires; this change came after the release commit.
* The top's hold slack is +3.3 ps at FF. The sign-off DRC read 148 of the
  top's 740 windows. The top's IR reading counts the slices' rails to
  their centre column in its own share as well.
* The flat list-update slack of revision B (241.8 ps) and its own run's
  (232.3 ps, run 13) differ by 9.5 ps, as the base's did in run 12.
