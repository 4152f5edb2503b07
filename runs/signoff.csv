name,figure,value
meb_part,bench_cycles,16519
meb_part,bench_idle_end_ns,12187
meb_part,bench_idle_start_ns,7187
meb_part,bench_sample_gbps,2.5388
meb_part,bench_uplink_gbps,3.2
meb_part,cell_area_um2,548825
meb_part,core_area_um2,1.97868e+06
meb_part,die_area_um2,2.00041e+06
meb_part,excepted_endpoints,0
meb_part,exceptions,4
meb_part,hold_slack_ns,0.10988
meb_part,period_ns,8.68
meb_part,power_mw,8.79443
meb_part,setup_slack_ns,0.901562
meb_part,synth_cells,15228
meb_part,timed_endpoints,27166
meb_part,wire_length_um,1.57606e+06
meb_top,bench_cycles,16519
meb_top,bench_idle_end_ns,12187
meb_top,bench_idle_start_ns,7187
meb_top,bench_sample_gbps,2.5388
meb_top,bench_uplink_gbps,3.2
meb_top,cell_area_um2,199560
meb_top,core_area_um2,9.53091e+06
meb_top,die_area_um2,9.57071e+06
meb_top,excepted_endpoints,1676
meb_top,exceptions,14
meb_top,hold_slack_ns,0.15926
meb_top,max_delays_ns,8
meb_top,period_ns,8.68
meb_top,power_mw,49.7695
meb_top,setup_slack_ns,0.898567
meb_top,synth_cells,6387
meb_top,timed_endpoints,9135
meb_top,wire_length_um,1.10808e+06
