name,figure,value
srs_slice,bench_bin_cycles,1
srs_slice,bench_subband_cycles,16
srs_slice,cell_area_um2,4211.42
srs_slice,core_area_um2,10178.5
srs_slice,die_area_um2,10690.9
srs_slice,excepted_endpoints,0
srs_slice,exceptions,2
srs_slice,hold_slack_ns,0.008866
srs_slice,period_ns,1
srs_slice,power_mw,30.3652
srs_slice,setup_slack_ns,0.01328
srs_slice,synth_cells,22856
srs_slice,timed_endpoints,24394
srs_slice,wire_length_um,169670
