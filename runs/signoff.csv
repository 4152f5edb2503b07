name,figure,value
meb_part,bench_cycles,16506
meb_part,bench_idle_end_ns,12213
meb_part,bench_idle_start_ns,7213
meb_part,bench_sample_gbps,2.5386
meb_part,bench_uplink_gbps,3.1997
meb_part,cell_area_um2,533069
meb_part,core_area_um2,1.9417e+06
meb_part,die_area_um2,1.9632e+06
meb_part,excepted_endpoints,0
meb_part,exceptions,4
meb_part,hold_slack_ns,0.050764
meb_part,period_ns,8.68
meb_part,power_mw,5.77771
meb_part,setup_slack_ns,0.685706
meb_part,synth_cells,15195
meb_part,timed_endpoints,27076
meb_part,wire_length_um,1.44153e+06
meb_top,bench_cycles,16506
meb_top,bench_idle_end_ns,12213
meb_top,bench_idle_start_ns,7213
meb_top,bench_sample_gbps,2.5386
meb_top,bench_uplink_gbps,3.1997
meb_top,cell_area_um2,176403
meb_top,core_area_um2,9.37903e+06
meb_top,die_area_um2,9.4188e+06
meb_top,excepted_endpoints,1694
meb_top,exceptions,14
meb_top,hold_slack_ns,0.083782
meb_top,max_delays_ns,8
meb_top,period_ns,8.68
meb_top,power_mw,34.2917
meb_top,setup_slack_ns,1.553
meb_top,synth_cells,6453
meb_top,timed_endpoints,9166
meb_top,wire_length_um,1.17931e+06
