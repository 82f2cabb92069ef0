#!/usr/bin/env python3
# ============================================================================
# make_case.py    routed tracker case at 55% utilization
# ============================================================================
"""Writes final.def beside this script: 550 flops of 0.2916 um2 fill 55.0%
of a 54 x 5.4 um core with no macros, against the 52% plan."""

from pathlib import Path

ROWS = 20
SITES = 1000
FLOPS = 550
UNITS = 1000
SITE = 54
ROW = 270
MARGIN = 1080
FLOP_WIDTH = 1080

lines = [
    "# " + "=" * 76,
    "# final.def    routed tracker at 55% utilization",
    "# " + "=" * 76,
    "# Written by make_case.py in this folder.",
    "",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN srs_tracker ;",
    f"UNITS DISTANCE MICRONS {UNITS} ;",
    f"DIEAREA ( 0 0 ) ( {2 * MARGIN + SITES * SITE} {2 * MARGIN + ROWS * ROW} ) ;",
]
for row in range(ROWS):
    orientation = "FS" if row % 2 == 0 else "N"
    lines.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * ROW} {orientation} "
                 f"DO {SITES} BY 1 STEP {SITE} 0 ;")
lines.append(f"COMPONENTS {FLOPS} ;")
per_row = SITES * SITE // FLOP_WIDTH
for index in range(FLOPS):
    row, column = divmod(index, per_row)
    orientation = "FS" if row % 2 == 0 else "N"
    lines.append(f"    - flop{index} DFFHQNx1_ASAP7_75t_R + PLACED "
                 f"( {MARGIN + column * FLOP_WIDTH} {MARGIN + row * ROW} ) {orientation} ;")
lines += [
    "END COMPONENTS",
    "NETS 1 ;",
    "    - link ( flop0 QN ) ( flop1 D ) + USE SIGNAL",
    f"      + ROUTED M2 ( {MARGIN + 500} {MARGIN + 135} ) ( {MARGIN + 1500} * ) ;",
    "END NETS",
    "END DESIGN",
]
Path(__file__).with_name("final.def").write_text("\n".join(lines) + "\n")
