.. ===========================================================================
.. index.rst    table of the layout runs
.. ===========================================================================

=========
Run Table
=========

Each run that decided something has a record beside this table. Timing is
at SS with 5% OCV and 30 ps of setup uncertainty. Area is the standard-cell
area in um2 without macros or partitions. A dash means that the stage was not reached or the figure was not read.
Hold is the worst of SS and FF; overflow is global-route overflow, and DRC
the router's violations. From run 23 on, WNS is that of the 1.1 GHz grade
(909 ps), the worse of the two.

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
05   05-partition-signoff       srs_slice    route  +11.6     0         +8.7   0         0    4,182
05   05-partition-signoff       srs_tracker  route  +12.9     0         +6.2   0         0    1,941
06   06-top-route               edinal_srs   route  +61.0     0         +9.2   0         0    -
07   07-slice-signoff           srs_slice    route  +13.3     0         +8.9   0         0    4,211
07   07-slice-signoff           srs_tracker  route  +12.9     0         +6.2   0         0    1,941
08   08-top-signoff             edinal_srs   route  +93.6     0         +5.3   0         0    4,357
09   09-top-clock-trunk         edinal_srs   route  +27.6     0         +8.4   0         0    -
10   10-closure-signoff         srs_slice    route  +2.7      0         +8.9   0         0    4,194
10   10-closure-signoff         srs_tracker  route  +11.9     0         +6.9   0         0    1,931
10   10-closure-signoff         edinal_srs   route  +29.7     0         +3.9   0         0    3,969
11   11-top-grid                edinal_srs   route  -         -         -      0         0    -
12   12-top-signoff             edinal_srs   route  +53.0     0         +6.2   0         0    4,031
13   13-revision-b              srs_tracker  eco    +40.1     0         +6.7   0         0    1,953
13   13-revision-b              edinal_srs   route  +53.0     0         +6.2   0         0    4,031
14   14-clean-rebuild           every level  route  -         -         -      -         -    -
15   15-top-grid-signoff        srs_slice    route  +2.7      0         +8.9   0         0    4,194
15   15-top-grid-signoff        srs_tracker  route  +11.9     0         +6.9   0         0    1,931
15   15-top-grid-signoff        edinal_srs   route  +98.6     0         +3.3   0         0    3,966
16   16-tracker-bench-release   srs_slice    route  +2.7      0         +8.9   0         0    4,194
16   16-tracker-bench-release   srs_tracker  route  +11.9     0         +6.9   0         0    1,931
16   16-tracker-bench-release   edinal_srs   route  +98.6     0         +3.3   0         0    3,966
17   17-release-repeat          srs_slice    route  +2.7      0         +8.9   0         0    4,194
17   17-release-repeat          srs_tracker  route  +11.9     0         +6.9   0         0    1,931
17   17-release-repeat          edinal_srs   route  +98.6     0         +3.3   0         0    3,966
18   18-power-baseline          every level  power  -         -         -      -         -    -
19   19-clock-gating            srs_slice    route  +22.2     0         +9.4   0         0    3,951
19   19-clock-gating            srs_tracker  route  +23.6     0         +8.7   0         0    1,874
19   19-clock-gating            edinal_srs   route  +25.7     0         -3.1   0         1    3,439
20   20-release-1-1             srs_slice    route  +23.0     0         +3.0   0         0    3,929
20   20-release-1-1             srs_tracker  route  +28.1     0         +9.8   0         0    1,879
20   20-release-1-1             edinal_srs   route  +35.6     0         +8.1   0         1    3,440
21   21-top-closure             edinal_srs   route  +30.9     0         +7.0   0         0    3,433
22   22-release-1-2             srs_slice    route  +7.4      0         +8.6   0         0    3,983
22   22-release-1-2             srs_tracker  route  +25.8     0         +2.7   0         0    1,938
22   22-release-1-2             srs_tracker  eco    +25.6     0         +2.5   0         0    1,938
22   22-release-1-2             edinal_srs   route  +37.4     0         +9.4   0         0    3,563
23   23-speed-grade             srs_slice    route  +12.4     0         +9.7   0         0    4,022
23   23-speed-grade             srs_tracker  route  +29.6     0         +7.1   0         0    1,935
23   23-speed-grade             srs_tracker  eco    +29.2     0         +7.2   0         0    1,935
23   23-speed-grade             edinal_srs   route  +15.7     0         +8.1   0         0    3,472
24   24-ingest-realign          srs_slice    route  +12.4     0         +9.7   0         0    4,022
24   24-ingest-realign          srs_tracker  route  +29.6     0         +7.1   0         0    1,935
24   24-ingest-realign          srs_tracker  eco    +29.2     0         +7.2   0         0    1,935
24   24-ingest-realign          edinal_srs   route  +26.1     0         +7.6   0         0    3,486
25   25-ingest-drain-end        srs_slice    route  +12.4     0         +9.7   0         0    4,022
25   25-ingest-drain-end        srs_tracker  route  +29.6     0         +7.1   0         0    1,935
25   25-ingest-drain-end        srs_tracker  eco    +29.2     0         +7.2   0         0    1,935
25   25-ingest-drain-end        edinal_srs   route  +15.8     0         +10.0  0         0    3,534
26   26-ingest-lockstep-drain   srs_slice    route  +12.4     0         +9.7   0         0    4,022
26   26-ingest-lockstep-drain   srs_tracker  route  +29.6     0         +7.1   0         0    1,935
26   26-ingest-lockstep-drain   srs_tracker  eco    +29.2     0         +7.2   0         0    1,935
26   26-ingest-lockstep-drain   edinal_srs   route  +18.4     0         +5.7   0         0    3,282
27   27-ingest-positions        edinal_srs   place  -         -         -      -         -    -
27   27-ingest-positions        edinal_srs   route  +6.7      0         +8.2   0         0    3,604
27   27-ingest-positions        edinal_srs   route  +10.5     0         +8.3   0         0    3,620
27   27-ingest-positions        edinal_srs   route  +21.6     0         +7.8   0         0    3,590
27   27-ingest-positions        srs_slice    route  +12.4     0         +9.7   0         0    4,022
27   27-ingest-positions        srs_tracker  route  +29.6     0         +7.1   0         0    1,935
27   27-ingest-positions        srs_tracker  eco    +29.2     0         +7.2   0         0    1,935
27   27-ingest-positions        edinal_srs   route  +14.5     0         +8.2   0         0    3,587
===  =========================  ===========  =====  ========  ========  =====  ========  ===  =======
