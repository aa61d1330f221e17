name,figure,value
vrf_lane,bench_cycles,1342
vrf_lane,bench_ops_per_cycle,1
vrf_lane,bench_window_end_ns,1409.3
vrf_lane,bench_window_start_ns,272.75
vrf_lane,cell_area_um2,4666.78
vrf_lane,core_area_um2,11617.3
vrf_lane,die_area_um2,11656.1
vrf_lane,excepted_endpoints,0
vrf_lane,exceptions,2
vrf_lane,hold_slack_ns,-0.001715
vrf_lane,period_ns,1.111
vrf_lane,power_mw,99.6265
vrf_lane,setup_slack_ns,0.000621
vrf_lane,synth_cells,18059
vrf_lane,timed_endpoints,30490
vrf_lane,wire_length_um,312971
vrf_mask,bench_cycles,1342
vrf_mask,bench_ops_per_cycle,1
vrf_mask,bench_window_end_ns,1409.3
vrf_mask,bench_window_start_ns,272.75
vrf_mask,cell_area_um2,4001.6
vrf_mask,core_area_um2,6018.62
vrf_mask,die_area_um2,6038.69
vrf_mask,excepted_endpoints,0
vrf_mask,exceptions,2
vrf_mask,hold_slack_ns,0.002791
vrf_mask,period_ns,1.111
vrf_mask,power_mw,7.09705
vrf_mask,setup_slack_ns,0.024573
vrf_mask,synth_cells,22396
vrf_mask,timed_endpoints,21646
vrf_mask,wire_length_um,243883
vrf_top,bench_cycles,1342
vrf_top,bench_ops_per_cycle,1
vrf_top,cell_area_um2,2389.91
vrf_top,core_area_um2,70424.9
vrf_top,die_area_um2,70627.9
vrf_top,excepted_endpoints,572
vrf_top,exceptions,11
vrf_top,hold_slack_ns,-0.016745
vrf_top,max_delays_ns,1.111
vrf_top,period_ns,1.111
vrf_top,power_mw,409.898
vrf_top,setup_slack_ns,-0.149955
vrf_top,synth_cells,8805
vrf_top,timed_endpoints,15942
vrf_top,wire_length_um,388257
