# Edinal-SRS

Edinal-SRS is the uplink SRS channel compressor and tracker of a 5G
massive-MIMO baseband. For each of 64 users it turns the delay-domain
channel estimate of one 100 MHz, 32-port carrier into a list of at most
eight taps shared by all ports, tracks that list between sounding
occasions, and rebuilds the channel per subband for the precoder search.
It is built in ASAP7 for a 1.0 GHz core clock as a top level with four
antenna-slice partitions and one tracker partition, 151,711 routed cells
(run 15, equal in run 16) and 17 SRAM macros, on a die of 190 x 366 um
(run 10).

<img src="runs/images/edinal_srs_final.png" width="220" alt="Routed top level: four slices, the tracker, the ingest and top-logic fences, M7 routes">

The design is **signed off**: every level of both revisions gives SIGNOFF
PASS from the installed sign-off command at its release bars (`signoff run
--release`), in one `make release` on a clean checkout of commit 667b58a
(run 16), repeated with the same verdicts and layouts on a clean checkout
of commit 505c52f (run 17). **Release 1.0 is commit 667b58a.** The pending
list is empty.

## Targets and results

The figures come from `make release` run end to end on a clean checkout
of commit 667b58a (run 16), which rebuilt every layout of both revisions
equal byte for byte to those of run 15, with the RTL unchanged since the
freeze at 661dddf; figures that run 16 did not measure name their own run
in the last column (records in runs/). Timing is the sign-off command's, at
SS, 0.63 V, 100 C (hold also at FF), with 5% OCV and 30 ps of setup
uncertainty, on extracted parasitics. Revision B follows in its own table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS | slice +2.7 ps, tracker +11.9 ps, top +98.6 ps | 16 |
| Hold at SS and FF | met | slice +8.9 ps, tracker +6.9 ps, top +3.3 ps | 16 |
| List-update slack | at least 200 ps at SS | 272.9 ps in the tracker | 16 |
| Ingest rate | 1 bin per cycle | 1.000 cycles per bin | bench workload |
| Subband rate | 16 cycles per vector | 16.000 cycles | bench workload |
| Placed cells | about 122,000 | 151,711 routed without taps and fill (117,582 synthesized) | 15, 01 |
| Partition utilization | 52% routed | slice 51.8%, tracker 51.8% | 17 |
| Die area | 11,900 / 5,850 / 73,000 um2 | 11,420 / 5,613 / 69,572 um2 | 10 |
| Channels, outline | at most 12 um, about 2:1 | 10.8 um, 1.93 | 09 |
| SLVT share | at most 32% per level | top 4.3%, slice 5.4%, tracker 7.1%, block 5.3% | 15 |
| Clock insertion | at most 590 ps, one 100 ps window | latest sink 481.7 ps, window 47.1 ps, partitions within 25.0 ps (own script, SS) | 15 |
| Clock skew at ports | 30 ps own, 50 ps sign-off | port registers within 18.5 ps of their mean (own script, 15); sign-off port skew 9.0 ps | 16 |
| Hold buffers in the top | at most 1,000 | 389 (7,013 with the stock tree) | 09, 15 |
| Static IR drop | 1% partition, 2% top, 3% in all | slice 0.74%, tracker 0.25%; top 1.90% VDD, 1.38% VSS; sum 2.64% VDD, 2.12% VSS | 16, 15 |
| Port budgets | 400/450/500/900 ps | met in sign-off at the top | 16 |
| DRC, LVS | no error beyond a stock block | pass at every level | 16 |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 / 16, tracker 27 / 17, top 28 / 20 | 16 |
| Power | | 139.2 mW at the top with its partitions (workload, TT) | 16 |

Revision B, the displacement margin in TRK_CTRL[5:4], is an ECO of the
routed base tracker (run 13); the top keeps the base's layout, with its GDS
merged with the revision B tracker. Its figures are given in the following
table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Instances added or moved | at most 300, all in the tracker | 224 added, 0 moved, 2 removed | 13 |
| Frozen layout | clock tree, pins, outline unchanged | unchanged (sign-off frozen check) | 13 |
| Equivalence | layout against the revised RTL | 1,960 registers, 271 outputs proved | 13 |
| Setup, hold | met at SS and FF | tracker +40.1 / +6.7 ps, top +98.6 / +3.3 ps | 16 |
| List-update slack | at least 200 ps at SS | 232.3 ps against the period; 241.8 ps in flat timing (16) | 13 |
| Clock window | one 100 ps window, 590 ps | 47.1 ps, latest sink 481.7 ps, tracker's sinks within 25.4 ps (own script, SS) | 16 |
| SLVT share | at most 32% | tracker 9.5% (13), block 5.5% | 16 |
| Static IR drop | 2% top | 1.90% VDD, 1.38% VSS, as the base | 16 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20, by the tracker's own bench alone | 16 |
| Top DRC, LVS | no error beyond a stock block | pass | 16 |

## Status

`make release` ran end to end on a clean checkout of commit 667b58a (run
16). It rebuilt every layout of both revisions, each final DEF equal to
run 15's, and the sign-off command gave SIGNOFF PASS at the release bars
on every level: srs_slice (29 checks passed), srs_tracker (29),
edinal_srs (31, levels and record included), srs_tracker_rev_b (30) and
edinal_srs_rev_b. The project's own checks, the floorplan check and the
list-update slack, which the target ends with, passed. CI (`.ci/run` with
HOME unset) passed on a clean checkout of the same commit. Run 17 repeated
`make release` on a clean checkout of commit 505c52f, which changes only
documents and one self-test. It gave the same five verdicts and final DEFs
equal byte for byte to run 16's, and the new check that every level's
timing views keep their own corner passed on both revisions.

The tracker was the last open level. Up to run 15 it was tested where it
stands, by the top's bench, which sees only the top's ports, and five
mutants survived that changed the tracker's pins but no port of the top.
Since run 16 its sign-off bench is the same system bench with the tracker
as the design under test, the rest of the top generated around it as a
shell from the top's RTL, and the tracker's port assertions on its pins.
That catches 27 of 30 mutants in the base and 26 of 30 in revision B, with
26 needed (run 16). The RTL is frozen at commit 661dddf; the specification now
states four interface rules that the RTL already kept (run 16, section
2).

Left as they are, within the bars: the tracker's three survivors (the list
SRAM's enable held high, and two changes to the tracked power, which only
the merge engine writes and reads back), which no bench run shows at the
tracker's pins or the top's ports; the top's hold slack of +3.3 ps at FF
(run 16); the sign-off command's DRC, which reads a sample of 148 of the
top's 740 windows in each draw (runs 16 and 17, a second draw in 17); and the top's IR reading, which counts the slices' rails to
their centre column in the top's share as well.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, ports and registers, design review, integration notes |
| rtl/, sim/ | RTL of the three levels, behavioral SRAM models, port assertions |
| model/ | bit-exact reference model and its tests |
| tb/ | self-checking top-level testbench, and the generated shell of the tracker's own bench |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, placement, clock tree and later stages |
| eco/ | revision B: RTL and bench patches, the ECO scripts |
| signoff/, designs/ | sign-off configuration and limits of each level |
| handoff/ | the top's committed LEF and Liberty of each revision |
| scripts/ | the project's own checks |
| runs/ | run table, run records and layout pictures |
| tools/ | tool versions, the synthesis script, hooks and make includes |

## Building and testing

Required tools: the installed sign-off command `signoff`, the OpenROAD flow
scripts (`$FLOW_HOME`), ASAP7 (`$PDK_ROOT`), OpenROAD, OpenSTA, Verilator,
Python 3 with pytest, and the synthesis, layout, simulation and equivalence
tools named in tools/README.rst, which also gives their versions and the
step each one runs. The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench and mutant checks of every level, the flow of srs_slice through
placement with the placed-design checks, the equivalence check of its
netlist, the sign-off command's early checks of every level, the floorplan
check, the port assertions' self-test, the check of the tracker bench's
generated shell against its script, the corner check of the committed top
views, and the bad cases of the project's own checks. Outside CI:

| Command | Result |
|---|---|
| `make signoff` | every level rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make release` | the same, with each level's sign-off at the release bars (`--release`) |
| `make bench-tracker` | every bench run with the tracker as the design under test, as its sign-off bench runs |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner and SDC by mode of every level of both revisions, with checksums, in build/handoff/ |
| `make checks` | the project's own checks on the routed layouts, each level's timing views by corner included |
| `make list-slack` | the list update's setup slack in the routed tracker |
| `make hold-classes-edinal_srs` | hold misses and hold buffers of the top by path class |
| `make trace-compare TRACE_BASE=REV` | port traces of an RTL change against those of REV |
| `make trace-compare-rev_b` | port traces of revision B with MARGIN at 0 against the base |
| `make revision-bench REVISION=B` | every bench run of revision B, with the margin run |
| `make eco-srs_tracker eco-edinal_srs` | revision B of the tracker by ECO on the routed base, and the top's GDS and views with it |

Only a `SIGNOFF PASS` of the sign-off command at every level, with the
project's own checks passing, signs the design off.
