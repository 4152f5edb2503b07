name,figure,value
meb_part,bench_cycles,16506
meb_part,bench_idle_end_ns,12213
meb_part,bench_idle_start_ns,7213
meb_part,bench_sample_gbps,2.5386
meb_part,bench_uplink_gbps,3.1997
meb_part,cell_area_um2,532510
meb_part,core_area_um2,1.9417e+06
meb_part,die_area_um2,1.9632e+06
meb_part,excepted_endpoints,0
meb_part,exceptions,4
meb_part,hold_slack_ns,0.091913
meb_part,period_ns,8.68
meb_part,power_mw,5.76834
meb_part,setup_slack_ns,0.773565
meb_part,synth_cells,15195
meb_part,timed_endpoints,27076
meb_part,wire_length_um,1.44138e+06
meb_top,bench_cycles,16506
meb_top,bench_idle_end_ns,12213
meb_top,bench_idle_start_ns,7213
meb_top,bench_sample_gbps,2.5386
meb_top,bench_uplink_gbps,3.1997
meb_top,cell_area_um2,177437
meb_top,core_area_um2,9.37903e+06
meb_top,die_area_um2,9.4188e+06
meb_top,excepted_endpoints,1692
meb_top,exceptions,14
meb_top,hold_slack_ns,0.084207
meb_top,max_delays_ns,8
meb_top,period_ns,8.68
meb_top,power_mw,34.259
meb_top,setup_slack_ns,1.16528
meb_top,synth_cells,6453
meb_top,timed_endpoints,9165
meb_top,wire_length_um,1.16615e+06
