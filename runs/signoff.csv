name,figure,value
edinal_srs,bench_bin_cycles,1
edinal_srs,bench_subband_cycles,16
edinal_srs,cell_area_um2,3432.67
edinal_srs,core_area_um2,66346.8
edinal_srs,die_area_um2,67520
edinal_srs,excepted_endpoints,8
edinal_srs,exceptions,8
edinal_srs,hold_slack_ns,0.007049
edinal_srs,max_delays_ns,3
edinal_srs,period_ns,1
edinal_srs,power_mw,85.4737
edinal_srs,setup_slack_ns,0.030882
edinal_srs,synth_cells,10138
edinal_srs,timed_endpoints,23550
edinal_srs,wire_length_um,318211
edinal_srs_rev_b,bench_bin_cycles,1
edinal_srs_rev_b,bench_subband_cycles,16
edinal_srs_rev_b,cell_area_um2,3432.67
edinal_srs_rev_b,core_area_um2,66346.8
edinal_srs_rev_b,die_area_um2,67520
edinal_srs_rev_b,excepted_endpoints,8
edinal_srs_rev_b,exceptions,8
edinal_srs_rev_b,hold_slack_ns,0.007049
edinal_srs_rev_b,max_delays_ns,3
edinal_srs_rev_b,period_ns,1
edinal_srs_rev_b,power_mw,85.5052
edinal_srs_rev_b,setup_slack_ns,0.030882
edinal_srs_rev_b,synth_cells,10138
edinal_srs_rev_b,timed_endpoints,23550
edinal_srs_rev_b,wire_length_um,318211
srs_slice,bench_bin_cycles,1
srs_slice,bench_subband_cycles,16
srs_slice,cell_area_um2,3929.24
srs_slice,core_area_um2,10418.6
srs_slice,die_area_um2,10933.9
srs_slice,excepted_endpoints,0
srs_slice,exceptions,2
srs_slice,hold_slack_ns,0.003026
srs_slice,period_ns,1
srs_slice,power_mw,18.9464
srs_slice,setup_slack_ns,0.022961
srs_slice,synth_cells,19703
srs_slice,timed_endpoints,24952
srs_slice,wire_length_um,173832
srs_tracker,bench_bin_cycles,1
srs_tracker,bench_subband_cycles,16
srs_tracker,cell_area_um2,1879.16
srs_tracker,core_area_um2,5159.13
srs_tracker,die_area_um2,5482.81
srs_tracker,excepted_endpoints,441
srs_tracker,exceptions,3
srs_tracker,hold_slack_ns,0.009784
srs_tracker,max_delays_ns,0.8
srs_tracker,period_ns,1
srs_tracker,power_mw,4.95761
srs_tracker,setup_slack_ns,0.028137
srs_tracker,synth_cells,11046
srs_tracker,timed_endpoints,9024
srs_tracker,wire_length_um,79032.9
srs_tracker_rev_b,bench_bin_cycles,1
srs_tracker_rev_b,bench_subband_cycles,16
srs_tracker_rev_b,cell_area_um2,1895.87
srs_tracker_rev_b,core_area_um2,5159.13
srs_tracker_rev_b,die_area_um2,5482.81
srs_tracker_rev_b,eco_cells,152
srs_tracker_rev_b,excepted_endpoints,441
srs_tracker_rev_b,exceptions,3
srs_tracker_rev_b,hold_slack_ns,0.009892
srs_tracker_rev_b,max_delays_ns,0.8
srs_tracker_rev_b,period_ns,1
srs_tracker_rev_b,power_mw,4.98911
srs_tracker_rev_b,setup_slack_ns,0.047331
srs_tracker_rev_b,synth_cells,11235
srs_tracker_rev_b,timed_endpoints,9032
srs_tracker_rev_b,wire_length_um,80399.4
