name,figure,value
edinal_srs,bench_bin_cycles,1
edinal_srs,bench_subband_cycles,16
edinal_srs,cell_area_um2,3586.59
edinal_srs,core_area_um2,67158.3
edinal_srs,die_area_um2,68341
edinal_srs,excepted_endpoints,12
edinal_srs,exceptions,8
edinal_srs,hold_slack_ns,0.008218
edinal_srs,max_delays_ns,5.727
edinal_srs,period_ns,1
edinal_srs,power_mw,92.7106
edinal_srs,setup_slack_ns,0.014528
edinal_srs,synth_cells,10890
edinal_srs,timed_endpoints,36117
edinal_srs,wire_length_um,326457
edinal_srs_rev_b,bench_bin_cycles,1
edinal_srs_rev_b,bench_subband_cycles,16
edinal_srs_rev_b,cell_area_um2,3586.59
edinal_srs_rev_b,core_area_um2,67158.3
edinal_srs_rev_b,die_area_um2,68341
edinal_srs_rev_b,excepted_endpoints,12
edinal_srs_rev_b,exceptions,8
edinal_srs_rev_b,hold_slack_ns,0.008218
edinal_srs_rev_b,max_delays_ns,5.727
edinal_srs_rev_b,period_ns,1
edinal_srs_rev_b,power_mw,92.7306
edinal_srs_rev_b,setup_slack_ns,0.014528
edinal_srs_rev_b,synth_cells,10890
edinal_srs_rev_b,timed_endpoints,36117
edinal_srs_rev_b,wire_length_um,326457
srs_slice,bench_bin_cycles,1
srs_slice,bench_subband_cycles,16
srs_slice,cell_area_um2,4021.66
srs_slice,core_area_um2,10610.6
srs_slice,die_area_um2,11128.3
srs_slice,excepted_endpoints,0
srs_slice,exceptions,2
srs_slice,hold_slack_ns,0.009693
srs_slice,period_ns,1
srs_slice,power_mw,20.5795
srs_slice,setup_slack_ns,0.012365
srs_slice,synth_cells,20189
srs_slice,timed_endpoints,37584
srs_slice,wire_length_um,172843
srs_tracker,bench_bin_cycles,1
srs_tracker,bench_subband_cycles,16
srs_tracker,cell_area_um2,1935.01
srs_tracker,core_area_um2,5309.16
srs_tracker,die_area_um2,5638.55
srs_tracker,excepted_endpoints,1320
srs_tracker,exceptions,4
srs_tracker,hold_slack_ns,0.007117
srs_tracker,max_delays_ns,0.8
srs_tracker,period_ns,1
srs_tracker,power_mw,5.20828
srs_tracker,setup_slack_ns,0.029597
srs_tracker,synth_cells,11187
srs_tracker,timed_endpoints,13620
srs_tracker,wire_length_um,85308.4
srs_tracker_rev_b,bench_bin_cycles,1
srs_tracker_rev_b,bench_subband_cycles,16
srs_tracker_rev_b,cell_area_um2,1935.01
srs_tracker_rev_b,core_area_um2,5309.16
srs_tracker_rev_b,die_area_um2,5638.55
srs_tracker_rev_b,eco_cells,0
srs_tracker_rev_b,excepted_endpoints,1322
srs_tracker_rev_b,exceptions,4
srs_tracker_rev_b,hold_slack_ns,0.007153
srs_tracker_rev_b,max_delays_ns,0.8
srs_tracker_rev_b,period_ns,1
srs_tracker_rev_b,power_mw,5.22825
srs_tracker_rev_b,setup_slack_ns,0.029209
srs_tracker_rev_b,synth_cells,11575
srs_tracker_rev_b,timed_endpoints,13626
srs_tracker_rev_b,wire_length_um,87483.3
