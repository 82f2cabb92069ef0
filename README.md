# Edinal-SRS

Edinal-SRS is the uplink SRS channel compressor and tracker of a 5G
massive-MIMO baseband. For each of 64 users it turns the delay-domain
channel estimate of one 100 MHz, 32-port carrier into a list of at most
eight taps shared by all ports, tracks that list between sounding
occasions, and rebuilds the channel per subband for the precoder search.
It is built in ASAP7 for a 1.0 GHz core clock as a top level with four
antenna-slice partitions and one tracker partition, about 156,000 placed
cells and 17 SRAM macros.

<img src="runs/images/edinal_srs_final.png" width="220" alt="Routed top level: four slices, the tracker, the ingest and top-logic fences, M7 routes">

The design is **not signed off**. srs_slice gives SIGNOFF PASS; the
tracker and the top are routed to GDS, and their open items stand in
signoff/pending (see Status).

## Targets and results

The figures come from commit 661dddf (RTL) and the layouts built from it,
named by run in the last column (records in runs/). Timing is the sign-off
command's, at SS, 0.63 V, 100 C (hold also at FF), with 5% OCV and 30 ps of
setup uncertainty, on extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS | slice +13.3 ps, tracker +12.9 ps, top +93.6 ps | 07, 08 |
| Hold at SS and FF | met | slice +8.9 ps, tracker +6.2 ps, top +5.3 ps | 07, 08 |
| List-update slack | at least 200 ps | 318 ps after placement; the 800 ps bound holds in sign-off | 04, 07 |
| Ingest rate | 1 bin per cycle | 1.000 cycles per bin | bench workload |
| Subband rate | 16 cycles per vector | 16.000 cycles | bench workload |
| Placed cells | about 122,000 | 156,035 routed without taps and fill (117,582 synthesized) | 06, 01 |
| Partition utilization | 52% | slice 54.8%, tracker 55.0% after placement | 04 |
| Channels | at most 12 um | 10.8 um | 06 |
| SLVT share | at most 32% per level | block 4.2%, slice 4.6%, tracker 7.1% | 08 |
| Clock insertion, skew | at most 590 ps, one 100 ps window | top registers at a mean of 435 ps, skew 47 ps (run 06); port registers 62.6 ps from their mean at SS, over the 50 ps that sign-off allows (open) | 06, 08 |
| Static IR drop | 1% partition, 2% top | slice and tracker pass their 1%; top 2.16% VDD, 2.52% VSS (open) | 07, 08 |
| Port budgets | 400/450/500/900 ps | met in sign-off at the top | 08 |
| DRC, LVS | no error beyond a stock block | pass at every level | 07, 08 |
| Power | | 139.5 mW at the top with its partitions (workload, TT) | 08 |

## Status

srs_slice passes every check of the sign-off command (SIGNOFF PASS, run
07). The tracker passes every check but mutants (24 of 30, an open row in
signoff/pending). The top passes 26 checks and fails port skew at its
ingest registers (62.6 ps against 50) and static IR drop (2.52% against
2.0%), both listed in signoff/pending (run 08). The RTL is frozen at commit 661dddf; later RTL changes need
a reason from a report, a review or a failing test. Open items stand in
signoff/pending. Of the project's own checks, the SLVT share (4.2% of the
block), the scan shift through all 12 chains and the four-state reset check
pass; flat timing meets setup and the 200 ps of the list update (268.5 ps)
but reads hold misses from clk to axil_clk that the sign-off command does
not, and the clock-window script reads the top's registers about 190 ps
earlier than the sign-off command; both stand in signoff/pending.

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
netlist, the sign-off command's early checks of every level, the floorplan
check and the bad cases of the project's own checks. `make signoff`
rebuilds every level to GDS and runs the sign-off command and the
project's own checks, outside CI; `make trace-compare TRACE_BASE=REV`
holds the port traces of an RTL change to those of REV. Only a `SIGNOFF PASS` of the sign-off command at every
level, with the project's own checks passing, signs the design off.
