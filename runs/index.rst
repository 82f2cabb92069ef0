.. ===========================================================================
.. index.rst    table of the layout runs
.. ===========================================================================

==========
Run Table
==========

Each run that decided something has a record beside this table. Timing is
at SS with 5% OCV and 30 ps of setup uncertainty. Area is the standard-cell
area in um2 without macros or partitions. A dash means that the stage was not reached.

The runs are listed in the following table.

===  =========================  ===========  =====  ========  ========  =====  ========  ===  =======
Run  Record                     Level        Stage  WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Area
===  =========================  ===========  =====  ========  ========  =====  ========  ===  =======
01   01-first-synthesis         srs_slice    synth  +4        0         -      -         -    3,340
01   01-first-synthesis         srs_tracker  synth  +1        0         -      -         -    -
01   01-first-synthesis         edinal_srs   synth  +2        0         -      -         -    -
02   02-tracker-list-budget     srs_tracker  synth  +2        0         -      -         -    1,581
03   03-first-placement         srs_slice    place  +37.6     0         -      -         -    4,053
03   03-first-placement         srs_tracker  place  +12.1     0         -      -         -    1,849
03   03-first-placement         edinal_srs   place  -76.6     -320.3    -      -         -    4,051
04   04-top-floorplan           srs_slice    place  +37.9     0         -      -         -    4,038
04   04-top-floorplan           srs_tracker  place  +31.9     0         -      -         -    1,860
04   04-top-floorplan           edinal_srs   place  -30.1     -203.7    -      -         -    3,637
===  =========================  ===========  =====  ========  ========  =====  ========  ===  =======
