# Edinal-SRS

Edinal-SRS is the uplink SRS channel compressor and tracker of a 5G
massive-MIMO baseband. For each of 64 users it turns the delay-domain
channel estimate of one 100 MHz, 32-port carrier into a list of at most
eight taps shared by all ports, tracks that list between sounding
occasions, and rebuilds the channel per subband for the precoder search.
It is built in ASAP7 for a 1.0 GHz core clock as a top level with four
antenna-slice partitions and one tracker partition, about 136,000 placed
cells and 17 SRAM macros.

<img src="runs/images/edinal_srs_place.png" width="220" alt="Placed top level: four slices, the tracker and the top logic fence">

The design is **not signed off**. Every level is placed at full size; clock
trees, routing and the sign-off runs are still open (see Status).

## Targets and results

The figures come from commit 2c181c9 and the runs named in the last column
(records in runs/). Timing is at SS, 0.63 V, 100 C with 5% OCV and 30 ps of
setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | placed WNS: slice +37.9 ps, tracker +31.9 ps, top -30.1 ps | 04 |
| List-update slack (for the late change) | at least 200 ps | 318 ps after placement | 04 |
| Ingest rate | 1 bin per cycle | 1.000 cycles per bin | bench workload |
| Subband rate | 16 cycles per 32-port vector | 16.000 cycles | bench workload |
| Placed cells | about 122,000 | 135,948 without taps (117,582 synthesized) | 04, 01 |
| Partition utilization | 52% | slice 54.8%, tracker 55.0% | 04 |
| Channels between partitions | at most 12 um | 10 um | 04 |
| SLVT share | at most 32% per level | 4.7%, 8.9%, 0.4% at synthesis | 01 |
| Clock insertion, skew | at most 590 ps, within 100 ps | not built yet | |
| Hold at SS and FF | met | not measured yet | |
| Static IR drop | 3% per rail (1% partition, 2% top) | not measured yet | |
| Port budgets | 400/450/500/900 ps | in the constraints, timed at placement | 04 |

## Status

Closed: the specification, reference model, RTL of every level, the
self-checking testbench (12 runs, line and branch coverage and mutants
passing at the top), synthesis, floorplan and placement of every level.
Open items stand in signoff/pending. The next work is scan stitching, the
clock trees, routing and the first full sign-off run of each level.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, ports and registers, design review, integration notes |
| rtl/, sim/ | RTL of the three levels, behavioral SRAM models |
| model/ | bit-exact reference model and its tests |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, placement and later stages |
| signoff/, designs/ | sign-off configuration and limits of each level |
| scripts/ | the project's own checks |
| runs/ | run table, run records and layout pictures |
| tools/ | tool versions, the synthesis script and make includes |

## Building and testing

Required tools: the installed sign-off command `signoff`, the OpenROAD flow
scripts (`$FLOW_HOME`), ASAP7 (`$PDK_ROOT`), Verilator, Python 3 with pytest,
and the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, which also gives their versions and the step each one
runs. The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench and mutant checks of every level, the flow of srs_slice through
placement with the placed-design checks, the equivalence check of its
netlist, the sign-off command's early checks of every level, and the
floorplan check. Only a `SIGNOFF PASS` of the sign-off command at every
level, with the project's own checks passing, signs the design off.
