# Edinal-SRS

Edinal-SRS is the uplink SRS channel compressor and tracker of a 5G
massive-MIMO baseband. For each of 64 users it turns the delay-domain
channel estimate of one 100 MHz, 32-port carrier into a list of at most
eight taps shared by all ports, tracks that list between sounding
occasions, and rebuilds the channel per subband for the precoder search.
It is built in ASAP7 for a 1.0 GHz core clock as a top level with four
antenna-slice partitions and one tracker partition and 17 SRAM macros, on
a die of 190 x 357 um (release 1.2, run 22).

<img src="runs/images/edinal_srs_final.png" width="220" alt="Routed top level of release 1.2: four slices, the tracker, the ingest and top-logic fences, M7 routes">
<img src="runs/images/srs_tracker_rev_b_spares.png" width="360" alt="Revision B's tracker in release 1.2: spare cells used by revision B in red, free spares in blue, the list field above the middle">

The pictures are the routed top of release 1.2 and revision B's tracker
with its spare cells, used in red and free in blue (run 22). Three
releases exist.

| Release | Commit | State | Rebuild |
|---|---|---|---|
| 1.0 | 667b58a | signed off: SIGNOFF PASS at the release bars on every level of both revisions (run 16, repeated in run 17) | `git checkout 667b58a`, then `make release` with an empty build folder |
| 1.1 | cc322da | clock gating of registers and memories; signed off: SIGNOFF PASS at the release bars on every level of both revisions (partitions in run 20, tops in run 21) | `git checkout cc322da`, then `make release` with an empty build folder |
| 1.2 | fdeff0c | spare cells in every level, revision B as a change of metal and via layers; signed off: SIGNOFF PASS at the release bars on every level of both revisions (run 22) | `git checkout fdeff0c`, then `make release` with an empty build folder |

In release 1.2 both revisions share their base layers. Revision B's
tracker is made from the base's spare cells, and its GDS differs from the
base's only in M2 to M6 and V1 to V5; every base layer, V0 and M1 are the
same (run 22). The block draws 85.7 mW at the workload, against 104 mW
allowed.

## Targets and results

Release 1.0's figures come from `make release` on a clean checkout of
commit 667b58a (run 16) unless a run is named, and release 1.1's from runs
20 and 21 on a clean clone. Release 1.2's come from run 22, whose layouts
were built in the working build folder from the committed files and signed
off level by level; `make signoff` on a clean checkout of the release
commit was not run (section Status). Timing is the sign-off command's, at
SS, 0.63 V, 100 C (hold also at FF), with 5% OCV and 30 ps of setup
uncertainty, on extracted parasitics. Power is the sign-off command's at
TT on the testbench's workload, and rests on the SRAMs' typical-only
views, so it is an estimate.

| Target | Specification | Release 1.0 | Release 1.1 (runs 20, 21) | Release 1.2 (run 22) |
|---|---|---|---|---|
| Power of the block | at most 104 mW | 139.2 mW (16) | 85.5 mW | 85.7 mW; spares about 0.23 mW of it (spare report) |
| Core clock, setup | 1.0 GHz at SS | slice +2.7, tracker +11.9, top +98.6 ps (16) | slice +23.0, tracker +28.1, top +30.9 ps | slice +7.4, tracker +25.8, top +37.4 ps |
| Hold at SS and FF | met | slice +8.9, tracker +6.9, top +3.3 ps (16) | slice +3.0, tracker +9.8, top +7.0 ps | slice +8.6, tracker +2.7, top +9.4 ps |
| List-update slack | at least 200 ps at SS; 241 ps in the base | 272.9 ps (16) | 306.3 ps, 313.0 ps flat | 374.2 ps in the tracker at global routing, 377.9 ps flat |
| Ingest rate | 1 bin per cycle | 1.000 | 1.000 | 1.000 cycles per bin |
| Subband rate | 16 cycles per vector | 16.000 | 16.000 | 16.000 cycles |
| Synthesized cells | about 122,000 | 117,582 (01) | 99,996 | 99,996, and 2,673 spare cells |
| Partition utilization | 52% routed, within 1 point | slice 51.8%, tracker 51.8% (17) | slice 51.6%, tracker 52.2% | slice 51.7%, tracker 51.8%, spares counted |
| Die area | 11,900 / 5,850 / 73,000 um2 | 11,420 / 5,613 / 69,572 um2 (10) | 10,934 / 5,483 / 67,520 um2 | 11,031 / 5,626 / 67,930 um2 |
| Channels, outline | at most 12 um, about 2:1 | 10.8 um, 1.93 (09) | 10.8 um, 1.87 | 10.8 um, 1.88 |
| SLVT share | at most 32% per level | block 5.3% (15) | top 0.0%, slice 5.9%, tracker 7.0%, block 5.0% | top 0.5%, slice 5.3%, tracker 13.4%, block 5.3% |
| Clock insertion | at most 590 ps, one 100 ps window | 481.7 ps, window 47.1 ps (15) | 545.6 ps, window 45.6 ps | 553.9 ps, window 51.9 ps (own script, SS) |
| Partition sinks | within 40 ps | 25.0 ps (15) | slice 31.7, tracker 15.3 ps | slice 28.4, tracker 22.0 ps (own script, SS) |
| Port registers | within 30 ps of their mean (own script) | 18.5 ps (15) | 27.3 ps SS, 28.2 ps FF | 22.0 ps SS, 16.3 ps FF, spare flip-flops included |
| Hold buffers in the top | at most 1,000 | 389 (15) | 751 | 971, 894 of them delay cells |
| Static IR drop | 1% partition, 2% top, 3% in all | slice 0.74%, tracker 0.25%; top 1.90% (16, 15) | slice 0.28%, tracker 0.20%; top 1.28% VDD | slice 0.41%, tracker 0.12%; top 1.28% |
| DRC, LVS | no error beyond a stock block | pass (16) | pass; top DRC on 144 of 720 windows | pass at every level; top DRC on 144 of 720 windows |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 / 16, tracker 27 / 17, top 28 / 20 (16) | slice 29 / 16, tracker 27 / 17 (28 with the SRAM clock check), rev. B 26 / 17, top 28 / 20 |
| Spares | about 2% of placed cells a level | | | slice 425, tracker 238 and a list field of 412, top 323 (2.0%) |

The block's power by group is given in the following table, in mW, for
one slice, the tracker and the top's own cells (release 1.0 from run 18,
release 1.1 from run 20 for the partitions and run 21 for the top, by
`make power-groups`). It was not grouped again in run 22, whose totals are
19.00 mW a slice, 4.94 mW for the tracker and 85.7 mW for the block.

| Level | Release | Total | SRAMs | Registers | Clock network | Combinational | Leakage |
|---|---|---|---|---|---|---|---|
| srs_slice | 1.0 | 30.28 | 16.15 | 8.03 | 2.98 | 3.11 | 0.53 |
| srs_slice | 1.1 | 18.95 | 8.30 | 5.15 | 2.83 | 2.66 | 0.53 |
| srs_tracker | 1.0 | 8.41 | 4.83 | 2.32 | 1.03 | 0.24 | 0.14 |
| srs_tracker | 1.1 | 4.96 | 2.33 | 1.42 | 0.99 | 0.22 | 0.14 |
| edinal_srs, own | 1.0 | 9.66 | 0 | 5.52 | 2.70 | 1.45 | 0.02 |
| edinal_srs, own | 1.1 | 4.73 | 0 | 1.38 | 2.13 | 1.23 | 0.004 |

Revision B, the displacement margin in TRK_CTRL[5:4], is in release 1.2 a
change of metal and via layers of the base tracker, made from its spare
cells; the top keeps the base's layout, with its GDS merged with the
revision B tracker. Its figures are given in the following table.

| Target | Specification | Release 1.1 (tracker run 20, top run 21) | Release 1.2 (run 22) |
|---|---|---|---|
| Instances added or moved | at most 300, all in the tracker | 147 added, 0 moved, 2 removed | none added, moved, removed or resized; 223 spares used, 3 base pins moved |
| Layers changed | as few as timing allows | every layer of the tracker | M2 to M6 and V1 to V5 |
| Setup, hold | met at SS and FF | tracker +47.3 / +9.9 ps | tracker +25.6 / +2.5 ps |
| List-update slack | at least 200 ps at SS | 241.1 ps | 267.4 ps |
| Power | | tracker 4.99 mW | tracker 4.96 mW |
| Sign-off | SIGNOFF PASS at the release bars | tracker 30 checks, top 31 checks | tracker 30 checks with the frozen base layers, top 31 checks |

## Status

Release 1.2 carries spare cells in the base layers of every level: 2,673
in clusters of 17 RVT cells at 2% of each level's logic cells, and in the
tracker a list field of 412 SLVT cells beside the list update (section 13
of the specification). Revision B's logic was mapped onto the spare kinds
and given to the tracker's spares; no cell was added, removed, moved or
resized, and only the wires of the 337 nets whose pins changed were drawn
again, with every other wire held. The list update keeps 267.4 ps in
revision B after the base was changed twice; the three tries are in run
22's record. No RTL changed. The sign-off verdicts at the release bars are
given in the following table (run 22).

| Level | Verdict at the release bars |
|---|---|
| srs_slice | SIGNOFF PASS, 29 checks |
| srs_tracker | SIGNOFF PASS, 29 checks |
| edinal_srs | SIGNOFF PASS, 31 checks, DRC and LVS included |
| srs_tracker_rev_b | SIGNOFF PASS, 30 checks, frozen with base layers, clock tree, pins, pin order, outline and ports kept |
| edinal_srs_rev_b | SIGNOFF PASS, 31 checks, DRC and LVS included; the base top's DEF with the revision B tracker's GDS |

The project's own checks that end `make signoff` ran to the end on the
1.2 layouts with no violation, which closes release 1.1's open row. CI
runs its steps side by side and passed with HOME unset on a clean clone of
commit 0022715 in 595 s on an otherwise idle machine, and in 1,071 s
pinned to 7 cores beside other runs. The tracker's
survivor, the SRAM gate's test enable inverted, is now caught by a checker
of each SRAM's clock edges against its accesses, run as an extra bench;
the locked bench is unchanged.

The pending list (signoff/pending) holds no sign-off item. It lists one
item of the project's own: `make signoff` on a clean checkout of release
1.2 was not run.

Weaknesses, listed: the metal-only change redraws every wire of a net
whose pins change, so 18 nets with M5 or M6 wires in the base take those
masks into it; each MARGIN bit's hold and reset gates came from the
nearest clusters with free ones, about 20 um from its flip-flop; the
tracker's hold slack is thin (+2.7 ps) and the top's hold buffers (971)
are near their limit; the SRAMs' views are typical only, so every power
figure is an estimate; the sign-off command's DRC reads a sample of the
top's windows. The self-tests of the spare report, the held route and
the layer diff were run by hand in run 22 and are not part of CI.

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
views, and the bad cases of the project's own checks, the power grouping
and the gate report included. Outside CI:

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
| `make eco-srs_tracker eco-edinal_srs` | revision B of the tracker from the base's spares, metal and vias only, and the top's GDS and views with it (`ECO_KIND=place` gives release 1.1's placement ECO) |
| `make gate-report` | each level's clock gates: count, registers behind each, insertion that they add |
| `make power-groups` | each level's sign-off power by group: SRAMs, registers, clock network, combinational |
| `make spare-report` | each level's spare cells by kind, free and used, with their area, leakage and clock power |
| `make held-route HELD_DEF= HELD_NETS= HELD_OUT=` | a patched DEF's open nets routed with every other wire held |
| `make layer-diff LAYER_A= LAYER_B=` | the layers whose shapes differ between two GDS or DEF files |
| `make picture-spares-srs_tracker_rev_b` | revision B's tracker with its used and free spares |

Only a `SIGNOFF PASS` of the sign-off command at every level, with the
project's own checks passing, signs the design off.
