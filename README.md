# Edinal-SRS

Edinal-SRS is the uplink SRS channel compressor and tracker of a 5G
massive-MIMO baseband. For each of 64 users it turns the delay-domain
channel estimate of one 100 MHz, 32-port carrier into a list of at most
eight taps shared by all ports, tracks that list between sounding
occasions, and rebuilds the channel per subband for the precoder search.
It is built in ASAP7 as a top level with four antenna-slice partitions and
one tracker partition and 17 SRAM macros, on a die of 190 x 360 um, and one
layout serves two speed grades, a 1.0 GHz and a 1.1 GHz core clock
(release 1.7, run 27).

<img src="runs/images/edinal_srs_final.png" width="220" alt="Routed top level of release 1.7: four slices, the tracker, the ingest and top-logic fences, M7 routes">
<img src="runs/images/srs_tracker_rev_b_spares.png" width="360" alt="Revision B's tracker in release 1.3: spare cells used by revision B in red, free spares in blue, the list field above the middle">

The pictures are the routed top of release 1.7 (run 27) and revision B's
tracker with its spare cells, used in red and free in blue (run 23; the
tracker is the same in releases 1.4 to 1.7). Seven releases exist; release
1.3 was built and signed off level by level but not released, and its work
ships in release 1.4.

| Release | Commit | State | Rebuild |
|---|---|---|---|
| 1.0 | 667b58a | signed off: SIGNOFF PASS at the release bars on every level of both revisions (run 16, repeated in run 17) | `git checkout 667b58a`, then `make release` with an empty build folder |
| 1.1 | cc322da | clock gating of registers and memories; signed off: SIGNOFF PASS at the release bars on every level of both revisions (partitions in run 20, tops in run 21) | `git checkout cc322da`, then `make release` with an empty build folder |
| 1.2 | fdeff0c | spare cells in every level, revision B as a change of metal and via layers; signed off: SIGNOFF PASS at the release bars on every level of both revisions (run 22) | `git checkout fdeff0c`, then `make release` with an empty build folder |
| 1.3 | not released | the same layout in a 1.0 GHz and a 1.1 GHz grade, both revisions; every level gave SIGNOFF PASS at the release bars in func, func_1100 and shift on layouts built in the working build folder (run 23); no clean rebuild, and its work ships in 1.4 | none |
| 1.4 | 2999444 | release 1.3's two grades, with the ingest's realignment by drained beats and the tracker assertions' merge checks read with tag_valid; signed off: SIGNOFF PASS at the release bars on every level of both revisions, from `make release` on a clean checkout (run 24) | `git checkout 2999444`, then `make release` with an empty build folder |
| 1.5 | e1c5dd8 | release 1.4 with the ingest's drain ended at the window's end, so that a clk reset during a recovery leaves the streams no further apart than their sources; SIGNOFF PASS at the release bars on every level of both revisions, level by level on layouts built in the working build folder (run 25); not signed off, since the project's clock check finds the top's port registers up to 31.9 ps from their mean against 30 ps | `git checkout e1c5dd8`, then `make release` with an empty build folder (not run for this release) |
| 1.6 | 68e9047 | release 1.5 with the ingest's drains moved in lockstep and ended at confirmed window starts, the compare by window number, and the top laid out anew; signed off: SIGNOFF PASS at the release bars on every level of both revisions, level by level on layouts built in the working build folder, with the project's own checks passing (run 26) | `git checkout 68e9047`, then `make release` with an empty build folder (not run for this release) |
| 1.7 | c2a050b | release 1.6 with the ingest's recovery by stream positions, found while the four streams take together, and the top laid out anew; signed off: SIGNOFF PASS at the release bars on every level of both revisions, level by level on layouts built in the working build folder, with the project's own checks passing (run 27) | `git checkout c2a050b`, then `make release` with an empty build folder (not run for this release) |

In release 1.7 both revisions share their base layers. Revision B's
tracker is made from the base's spare cells, and its GDS and its top's
differ from the base's only in M2 to M5 and V1 to V4; every base layer, V0,
M1, M6 and the layers above are the same (runs 23 and 27). The block draws
92.9 mW at 1.1 GHz and 86.6 mW at 1.0 GHz on the workload, against 104 mW
allowed (run 27).

## Targets and results

Release 1.0's figures come from `make release` on a clean checkout of
commit 667b58a (run 16) unless a run is named, and release 1.1's from runs
20 and 21 on a clean clone. Release 1.2's come from run 22, whose layouts
were built in the working build folder from the committed files and signed
off level by level; `make signoff` on a clean checkout of the release
commit was not run (section Status). Release 1.3's come from run 23, built
and signed off the same way, in both grades: 1.1 GHz is mode func_1100 at
909 ps and 1.0 GHz mode func at 1000 ps. Release 1.4's come from `make
release` on a clean checkout of commit 2999444 (run 24), in both grades.
Release 1.5's come from run 25, release 1.6's from run 26 and release
1.7's from run 27, in both grades: the top of both revisions was laid out
anew in the working build folder from the committed files, and every level
was signed off at the release bars one at a time; `make release` on a
clean checkout was not run for any of them. Timing is the sign-off command's, at
SS, 0.63 V, 100 C (hold also at FF), with 5% OCV and 30 ps of setup
uncertainty, on extracted parasitics. Power is the sign-off command's at
TT on the testbench's workload, and rests on the SRAMs' typical-only
views, so it is an estimate.

| Target | Specification | Release 1.0 | Release 1.1 (runs 20, 21) | Release 1.2 (run 22) | Release 1.3 (run 23), 1.0 and 1.1 GHz | Release 1.4 (run 24), 1.0 and 1.1 GHz | Release 1.5 (run 25), 1.0 and 1.1 GHz | Release 1.6 (run 26), 1.0 and 1.1 GHz | Release 1.7 (run 27), 1.0 and 1.1 GHz |
| ---|---|---|---|---|---|---|---|---|---|
| Power of the block | at most 104 mW | 139.2 mW (16) | 85.5 mW | 85.7 mW; spares about 0.23 mW of it (spare report) | 92.7 mW at 1.1 GHz (sign-off); 86.4 mW at 1.0 GHz (own run) | 92.8 mW at 1.1 GHz (sign-off); 86.5 mW at 1.0 GHz (own run) | 92.8 mW at 1.1 GHz (sign-off); 86.6 mW at 1.0 GHz (own run) | 92.9 mW at 1.1 GHz (sign-off); 86.6 mW at 1.0 GHz (own run) | 92.9 mW at 1.1 GHz (sign-off); 86.6 mW at 1.0 GHz (own run) |
| Core clock, setup | 1.0 GHz at SS | slice +2.7, tracker +11.9, top +98.6 ps (16) | slice +23.0, tracker +28.1, top +30.9 ps | slice +7.4, tracker +25.8, top +37.4 ps | 1.1 GHz: slice +12.4, tracker +29.6, top +15.7 ps; 1.0 GHz: slice +12.4, tracker +29.6, top +106.7 ps; flat +13.1 / +104.1 ps | 1.1 GHz: slice +12.4, tracker +29.6, top +26.1 ps; 1.0 GHz: slice +12.4, tracker +29.6, top +117.1 ps; flat +19.0 / +110.0 ps | 1.1 GHz: slice +12.4, tracker +29.6, top +15.8 ps; 1.0 GHz: slice +12.4, tracker +29.6, top +106.8 ps; flat +10.8 / +101.8 ps | 1.1 GHz: slice +12.4, tracker +29.6, top +18.4 ps; 1.0 GHz: slice +12.4, tracker +29.6, top +109.4 ps; flat +4.5 / +95.5 ps | 1.1 GHz: slice +12.4, tracker +29.6, top +14.5 ps; 1.0 GHz: slice +12.4, tracker +29.6, top +105.5 ps; flat +13.9 / +104.9 ps |
| Hold at SS and FF | met | slice +8.9, tracker +6.9, top +3.3 ps (16) | slice +3.0, tracker +9.8, top +7.0 ps | slice +8.6, tracker +2.7, top +9.4 ps | slice +9.7, tracker +7.1, top +8.1 ps in both grades; flat +8.5 ps | slice +9.7, tracker +7.1, top +7.6 ps in both grades; flat +9.7 ps | slice +9.7, tracker +7.1, top +10.0 ps in both grades; flat +10.1 ps | slice +9.7, tracker +7.1, top +5.7 ps in both grades; flat +8.4 ps | slice +9.7, tracker +7.1, top +8.2 ps in both grades; flat +9.2 ps |
| List-update slack | loop at most 650 ps at SS | 272.9 ps (16) | 306.3 ps, 313.0 ps flat | 374.2 ps in the tracker at global routing, 377.9 ps flat | loop 599.2 ps in the tracker at global routing, 594.2 ps flat, against 650 ps; 309.8 / 400.8 ps to the period | loop 599.2 ps in the tracker at global routing, 594.2 ps flat, against 650 ps | loop 599.2 ps in the tracker at global routing, 594.2 ps flat, against 650 ps | loop 599.2 ps in the tracker at global routing, 594.2 ps flat, against 650 ps | loop 599.2 ps in the tracker at global routing, 594.2 ps flat, against 650 ps |
| Ingest rate | 1 bin per cycle | 1.000 | 1.000 | 1.000 cycles per bin | 1.000 cycles per bin | 1.000 cycles per bin | 1.000 cycles per bin | 1.000 cycles per bin | 1.000 cycles per bin |
| Subband rate | 16 cycles per vector | 16.000 | 16.000 | 16.000 cycles | 16.000 cycles | 16.000 cycles | 16.000 cycles | 16.000 cycles | 16.000 cycles |
| Synthesized cells | about 122,000 | 117,582 (01) | 99,996 | 99,996, and 2,673 spare cells | 102,039 (synthesis at 909 ps), and the spare cells | 102,537 (synthesis at 909 ps), and the spare cells | 102,547 (synthesis at 909 ps), and the spare cells | 102,730 (synthesis at 909 ps), and the spare cells | 102,811 (synthesis at 909 ps), and the spare cells |
| Partition utilization | 52% routed, within 1 point | slice 51.8%, tracker 51.8% (17) | slice 51.6%, tracker 52.2% | slice 51.7%, tracker 51.8%, spares counted | slice 51.5%, tracker 51.6%, spares counted | slice 51.5%, tracker 51.6%, spares counted | slice 51.5%, tracker 51.6%, spares counted | slice 51.5%, tracker 51.6%, spares counted | slice 51.5%, tracker 51.6%, spares counted |
| Die area | 11,900 / 5,850 / 73,000 um2 | 11,420 / 5,613 / 69,572 um2 (10) | 10,934 / 5,483 / 67,520 um2 | 11,031 / 5,626 / 67,930 um2 | 11,128 / 5,639 / 68,341 um2 | 11,128 / 5,639 / 68,341 um2 | 11,128 / 5,639 / 68,341 um2 | 11,128 / 5,639 / 68,341 um2 | 11,128 / 5,639 / 68,341 um2 |
| Channels, outline | at most 12 um, about 2:1 | 10.8 um, 1.93 (09) | 10.8 um, 1.87 | 10.8 um, 1.88 | 10.8 um, 1.89 | 10.8 um, 1.89 | 10.8 um, 1.89 | 10.8 um, 1.89 | 10.8 um, 1.89 |
| SLVT share | at most 32% per level | block 5.3% (15) | top 0.0%, slice 5.9%, tracker 7.0%, block 5.0% | top 0.5%, slice 5.3%, tracker 13.4%, block 5.3% | top 0.4%, slice 6.1%, tracker 13.5%, block 5.9%; LVT top 0.4%, slice 5.4%, tracker 7.3%, block 4.8% | top 0.3%, slice 6.1%, tracker 13.5%, block 6.0%; LVT top 1.3%, slice 5.4%, tracker 7.3%, block 4.9% | top 1.4%, slice 6.1%, tracker 13.5%, block 6.1%; LVT top 0.5%, slice 5.4%, tracker 7.3%, block 4.8% | top 1.1%, slice 6.1%, tracker 13.5%, block 6.2%; LVT top 0.6%, slice 5.4%, tracker 7.3%, block 4.9% | top 1.1%, slice 6.1%, tracker 13.5%, block 6.0%; LVT top 0.7%, slice 5.4%, tracker 7.3%, block 4.8% |
| Clock insertion | at most 590 ps, one 100 ps window | 481.7 ps, window 47.1 ps (15) | 545.6 ps, window 45.6 ps | 553.9 ps, window 51.9 ps (own script, SS) | 537.7 ps, window 45.3 ps (own script, SS, both grades) | 531.5 ps, window 45.1 ps (own script, SS, both grades) | 547.6 ps, window 50.1 ps (own script, SS, both grades) | 537.2 ps, window 47.3 ps (own script, SS, both grades) | 548.2 ps, window 56.9 ps (own script, SS, both grades) |
| Partition sinks | within 40 ps | 25.0 ps (15) | slice 31.7, tracker 15.3 ps | slice 28.4, tracker 22.0 ps (own script, SS) | slice 23.6, tracker 21.2 ps (own script, SS) | slice 23.6, tracker 21.2 ps (own script, SS) | slice 23.6, tracker 21.2 ps (own script, SS) | slice 23.6, tracker 21.2 ps (own script, SS) | slice 23.6, tracker 21.2 ps (own script, SS) |
| Port registers | within 30 ps of their mean (own script) | 18.5 ps (15) | 27.3 ps SS, 28.2 ps FF | 22.0 ps SS, 16.3 ps FF, spare flip-flops included | 22.9 ps SS, 24.3 ps FF | 22.5 ps SS, 23.5 ps FF | 31.9 ps SS, over the 30 ps allowed (signoff/pending); 22.3 ps FF | 24.4 ps SS, 24.5 ps FF | 28.6 ps SS, 22.8 ps FF |
| Hold buffers in the top | at most 1,000 | 389 (15) | 751 | 971, 894 of them delay cells | 733, 633 of them delay cells; 398 from the bin ports into the slices | 707, 684 of them delay cells; 333 from the bin ports into the slices | 803, 721 of them delay cells; 354 from the bin ports into the slices | 871, 830 of them delay cells; 324 from the bin ports into the slices | 866, 826 of them delay cells; 428 from the bin ports into the slices |
| Static IR drop | 1% partition, 2% top, 3% in all | slice 0.74%, tracker 0.25%; top 1.90% (16, 15) | slice 0.28%, tracker 0.20%; top 1.28% VDD | slice 0.41%, tracker 0.12%; top 1.28% | slice 0.31%, tracker 0.11%; top 1.40% | slice 0.31%, tracker 0.11%; top 1.40% | slice 0.31%, tracker 0.11%; top 1.40% | slice 0.31%, tracker 0.11%; top 1.40% | slice 0.31%, tracker 0.11%; top 1.40% |
| DRC, LVS | no error beyond a stock block | pass (16) | pass; top DRC on 144 of 720 windows | pass at every level; top DRC on 144 of 720 windows | pass at every level; top DRC on 144 of 720 windows | pass at every level; top DRC on 144 of 720 windows | pass at every level; top DRC on 144 of 720 windows | pass at every level; top DRC on 144 of 720 windows | pass at every level; top DRC on 144 of 720 windows |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 / 16, tracker 27 / 17, top 28 / 20 (16) | slice 29 / 16, tracker 27 / 17, top 28 / 20 | slice 29 / 16, tracker 27 / 17 (28 with the SRAM clock check), rev. B 26 / 17, top 28 / 20 | slice 28 / 16, tracker 27 / 17, rev. B 26 / 17, top 28 / 20 | slice 29 / 16, tracker 27 / 17, rev. B 26 / 17, top 27 / 20 (28 / 20 with the cases of b576a71) | slice 29 / 16, tracker 27 / 17, rev. B 26 / 17, top 28 / 20 | slice 29 / 16, tracker 27 / 17, rev. B 26 / 17, top 28 / 20 | slice 29 / 16, tracker 27 / 17, rev. B 26 / 17, top 26 / 19 |
| Spares | about 2% of placed cells a level | | | slice 425, tracker 238 and a list field of 412, top 323 (2.0%) | slice 425, tracker 238 and a list field of 412, top 323 | slice 425, tracker 238 and a list field of 412, top 323 | slice 425, tracker 238 and a list field of 412, top 323 | slice and tracker as in release 1.5; top 340 in 20 clusters (spare report) | slice and tracker as in release 1.5; top 374 in 22 clusters (spare report) |

The block's power by group is given in the following table, in mW, for
one slice, the tracker and the top's own cells (release 1.0 from run 18,
release 1.1 from run 20 for the partitions and run 21 for the top, by
`make power-groups`). It was not grouped again in run 22, whose totals are
19.00 mW a slice, 4.94 mW for the tracker and 85.7 mW for the block.
Release 1.3 is grouped at 1.1 GHz from the sign-off runs (`make
power-groups`) and at 1.0 GHz from the project's own run (`make power-own
POWER_MODE=func`), whose SRAM column holds the specification's 1.2 mW per
gain bank and 2.0 mW for the list memory (run 23). In release 1.4 only
the top's own cells changed; they are grouped the same way (run 24), and
those of releases 1.5 to 1.7 the same way (runs 25 to 27).

| Level | Release | Total | SRAMs | Registers | Clock network | Combinational | Leakage |
|---|---|---|---|---|---|---|---|---|
| srs_slice | 1.0 | 30.28 | 16.15 | 8.03 | 2.98 | 3.11 | 0.53 |
| srs_slice | 1.1 | 18.95 | 8.30 | 5.15 | 2.83 | 2.66 | 0.53 |
| srs_tracker | 1.0 | 8.41 | 4.83 | 2.32 | 1.03 | 0.24 | 0.14 |
| srs_tracker | 1.1 | 4.96 | 2.33 | 1.42 | 0.99 | 0.22 | 0.14 |
| edinal_srs, own | 1.0 | 9.66 | 0 | 5.52 | 2.70 | 1.45 | 0.02 |
| edinal_srs, own | 1.1 | 4.73 | 0 | 1.38 | 2.13 | 1.23 | 0.004 |
| srs_slice | 1.3, 1.0 GHz | 19.18 | 8.20 | 5.25 | 2.96 | 2.78 | 0.53 |
| srs_tracker | 1.3, 1.0 GHz | 4.93 | 2.32 | 1.43 | 0.94 | 0.23 | 0.15 |
| edinal_srs, own | 1.3, 1.0 GHz | 4.78 | 0 | 1.43 | 2.11 | 1.24 | 0.005 |
| srs_slice | 1.3, 1.1 GHz | 20.58 | 8.59 | 5.76 | 3.20 | 3.03 | 0.53 |
| srs_tracker | 1.3, 1.1 GHz | 5.21 | 2.35 | 1.59 | 1.01 | 0.26 | 0.15 |
| edinal_srs, own | 1.3, 1.1 GHz | 5.18 | 0 | 1.56 | 2.29 | 1.33 | 0.005 |
| edinal_srs, own | 1.4, 1.0 GHz | 4.85 | 0 | 1.43 | 2.21 | 1.22 | 0.005 |
| edinal_srs, own | 1.4, 1.1 GHz | 5.27 | 0 | 1.56 | 2.39 | 1.31 | 0.005 |
| edinal_srs, own | 1.5, 1.0 GHz | 4.90 | 0 | 1.49 | 2.19 | 1.22 | 0.008 |
| edinal_srs, own | 1.5, 1.1 GHz | 5.32 | 0 | 1.63 | 2.38 | 1.31 | 0.008 |
| edinal_srs, own | 1.6, 1.0 GHz | 4.98 | 0 | 1.51 | 2.35 | 1.12 | 0.006 |
| edinal_srs, own | 1.6, 1.1 GHz | 5.40 | 0 | 1.65 | 2.56 | 1.20 | 0.006 |
| edinal_srs, own | 1.7, 1.0 GHz | 4.96 | 0 | 1.52 | 2.21 | 1.23 | 0.007 |
| edinal_srs, own | 1.7, 1.1 GHz | 5.40 | 0 | 1.66 | 2.40 | 1.33 | 0.007 |

Revision B, the displacement margin in TRK_CTRL[5:4], is since release 1.2 a
change of metal and via layers of the base tracker, made from its spare
cells; the top keeps the base's layout, with its GDS merged with the
revision B tracker. Its figures are given in the following table.

| Target | Specification | Release 1.1 (tracker run 20, top run 21) | Release 1.2 (run 22) | Release 1.3 (run 23) | Release 1.4 (run 24) | Release 1.5 (run 25) | Release 1.6 (run 26) | Release 1.7 (run 27) |
|---|---|---|---|---|---|---|---|---|
| Instances added or moved | at most 300, all in the tracker | 147 added, 0 moved, 2 removed | none added, moved, removed or resized; 223 spares used, 3 base pins moved | none added, moved, removed or resized; 238 spares used, 3 base pins moved | none added, moved, removed or resized; 238 spares used, 3 base pins moved | none added, moved, removed or resized; 238 spares used, 3 base pins moved | none added, moved, removed or resized; 238 spares used, 3 base pins moved | none added, moved, removed or resized; 238 spares used, 3 base pins moved |
| Layers changed | as few as timing allows | every layer of the tracker | M2 to M6 and V1 to V5 | M2 to M5 and V1 to V4 | M2 to M5 and V1 to V4 | M2 to M5 and V1 to V4 | M2 to M5 and V1 to V4 | M2 to M5 and V1 to V4 |
| Setup, hold | met at SS and FF | tracker +47.3 / +9.9 ps | tracker +25.6 / +2.5 ps | tracker +29.2 / +7.2 ps in both grades | tracker +29.2 / +7.2 ps in both grades; top as the base's | tracker +29.2 / +7.2 ps in both grades; top as the base's | tracker +29.2 / +7.2 ps in both grades; top as the base's | tracker +29.2 / +7.2 ps in both grades; top as the base's |
| List-update slack | loop at most 800 ps at SS | 241.1 ps | 267.4 ps | loop 719.0 ps against 800 ps: 281.0 ps to 1.0 GHz, 190.0 ps to 1.1 GHz | loop 719.0 ps against 800 ps | loop 719.0 ps against 800 ps | loop 719.0 ps against 800 ps | loop 719.0 ps against 800 ps |
| Power | | tracker 4.99 mW | tracker 4.96 mW | tracker 5.23 mW, block 92.73 mW at 1.1 GHz | tracker 5.23 mW, block 92.81 mW at 1.1 GHz | tracker 5.23 mW, block 92.86 mW at 1.1 GHz | tracker 5.23 mW, block 92.95 mW at 1.1 GHz | tracker 5.23 mW, block 92.93 mW at 1.1 GHz |
| Sign-off | SIGNOFF PASS at the release bars | tracker 30 checks, top 31 checks | tracker 30 checks with the frozen base layers, top 31 checks | tracker 29 checks; top 30 checks | tracker 29 checks; top 30 checks, from a clean checkout | tracker 30 checks; top 31 checks | tracker 30 checks; top 31 checks | tracker 30 checks; top 31 checks |

## Status

Release 1.7 is release 1.6 with a new recovery of the ingest. Release 1.6
read each stream's offset from its window number, and a two-window
difference from the beats drained since the error edge, which a clk reset
clears; one reset in a recovery, a second reset, two wrong beats, or a
stall with a reset and a wrong bin 0 left the streams two or four windows
apart for good, the last two taking windows with bins of different source
windows. Each stream now finds its position, the window number and bin of
its next beat, from three beats of a number and the nearest tlast, while
all four take beats together, and then drains to the bin 0 at or after
the stream furthest ahead, read within 256 beats. A reset clears the
positions but cannot move the streams apart (specification, section 2.1,
with the limits and the cost in windows). Only the top's RTL changed. The
top of both revisions was laid out anew, and every level was signed off
again, since the bench changed too. The verdicts at the release bars are
given in the following table (run 27).

| Level | Verdict at the release bars |
|---|---|
| srs_slice | SIGNOFF PASS, 29 checks |
| srs_tracker | SIGNOFF PASS, 29 checks |
| edinal_srs | SIGNOFF PASS, 31 checks, DRC and LVS included |
| srs_tracker_rev_b | SIGNOFF PASS, 30 checks, frozen with base layers, clock tree, pins, pin order, outline and ports kept; none added, moved, removed or resized |
| edinal_srs_rev_b | SIGNOFF PASS, 31 checks, DRC and LVS included; the base top's DEF with the revision B tracker's GDS |

The project's own checks ran on the same layouts and passed (run 27):
flat timing in func, func_1100 and shift (setup +104.9 and +13.9 ps at SS,
hold +9.2 ps at FF, the list update's loop 594.2 ps), the clock check (one
window of 56.9 ps ending at 548.2 ps over 30,094 sinks, the partitions
within 23.6 ps, the top's port registers within 28.6 ps of their mean at
SS and 22.8 ps at FF), the SLVT share, the scan shift through every chain
of each level, the control outputs after reset, the launch threshold,
the views' corners and the floorplan check. Release 1.7 is therefore
signed off, and is the last signed-off release. Two bench cases were
added after the levels' sign-off runs, for three ingest mutants that the
top's run left alive (run 27, section 4); they ran in CI's function checks
of every level on the release commit.

Three flow changes came with the new layout, each for a miss of its first
layouts (run 27, section 3). The ingest fence reaches into the west ends
of the channels beside the middle row, since the larger ingest filled 91%
of the strip and detailed placement failed. The top's clock stage keeps a
delay buffer only while its branch stays within 8 ps past the target,
since one kept 8.8 ps past it left slice 2's port registers 39.5 ps from
their mean. The position found at a tlast is read once its own stream
presents the beat, which kept the flat timing's func_1100 setup from
-0.5 ps. The 246 m_chn and s_qry pins on the east edge lie 4.416 um
further north than in release 1.6's views; no other pin moved. At the
pins, axil_clk may now arrive at most 38.7 ps before and 48.0 ps after the
edge of clk (integration notes), against 40.9 and 24.4 ps in release 1.6:
the early side is 2.2 ps narrower than in release 1.6, the late side
wider.

CI passed with HOME unset on a clean clone of commit c2a050b in 1,961 s,
over its aim of 20 minutes (row ci_time): the tracker's function step takes
1,959 s, with the errors run grown from 133,588 to 265,184 cycles and
realign from 124,462 to 255,308 by the new cases and reset sweeps.

The pending list (signoff/pending) holds no sign-off item. It lists three
items of the project's own: releases 1.2, 1.5, 1.6 and 1.7 declared
without a clean rebuild, CI's time, and the limit of the ingest's
recovery (design review IR-2).

Weaknesses, listed: the ingest realigns the streams only while they are
less than 256 beats apart, and the specification's limits (one window
left out or repeated over all sources, 63 lost or repeated beats a source
since the last complete window) already take 254 beats, so an E1 or a
shifted position at that skew, or many clk resets that each end with a
beat on some ports and not others, can restart the streams four windows
apart with windows taken from different source windows; the reference
model records one such input, beyond the limit as worded (100 repeated
beats over two copies of one window), as a known miss; an E1, an error
edge at a tlast and a source a window ahead or behind now cost one window
more than in release 1.6; the ingest sweep's faults lie in three windows
and reach at most three at once; the flat setup slack in func_1100 is
+13.9 ps, on s_bin2_tuser[7] into the ingest; the top's port registers
come within 28.6 ps of their mean against 30 ps; the partitions' worst
setup paths are their port paths at the partition budget (slice +12.4
ps); the tracker's hold at FF is +7.1 ps and revision B's +7.2 ps;
revision B's held route keeps the base wiring only of the changed nets
that reach above M4, so M5 and V4 still differ; the top's mutants 12 and
27 survive, since no port of the top sees them (run 24, section 4), and
mutant 3 is equivalent (run 27); the SRAMs' views are typical only, so
every power figure is an estimate; the sign-off command's DRC reads a
sample of the top's windows; the 1.0 GHz power is the project's own run,
not the sign-off command's.

## Layout of the repository

| Folder | Contents |
|---|---|---|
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
views, and the bad cases of the project's own checks in both grades, the
power grouping, the own power run, the spare report, the held route, the
layer diff, the launch threshold check and the gate report included, and
the ingest sweep with its self-test.
Outside CI:

| Command | Result |
|---|---|---|
| `make signoff` | every level rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make release` | the same, with each level's sign-off at the release bars (`--release`) |
| `make bench-tracker` | every bench run with the tracker as the design under test, as its sign-off bench runs |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner and SDC by mode of every level of both revisions, with checksums, in build/handoff/ |
| `make checks` | the project's own checks on the routed layouts, each level's timing views by corner included |
| `make list-slack` | the list update's loop in the routed tracker against its bound (650 ps), in func and func_1100 |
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
| `make layer-diff-trackers layer-diff-tops` | the layers that differ between the base's and revision B's tracker GDS, and between the two tops' GDS |
| `make path-classes PATH_RUN=DIR` | each level's worst paths by class in one mode and corner, from a sign-off run's layout and parasitics |
| `make power-own POWER_MODE=func` | the project's own power run of every level at the mode's period (the 1.0 GHz figure) |
| `make check-launch-vt` | no LVT or SLVT flip-flop launches to a port or a partition pin |

Only a `SIGNOFF PASS` of the sign-off command at every level, with the
project's own checks passing, signs the design off.
