name,figure,value
meb_part,bench_cycles,16506
meb_part,bench_idle_end_ns,12213
meb_part,bench_idle_start_ns,7213
meb_part,bench_sample_gbps,2.5386
meb_part,bench_uplink_gbps,3.1997
meb_part,cell_area_um2,530641
meb_part,core_area_um2,1.97868e+06
meb_part,die_area_um2,2.00041e+06
meb_part,excepted_endpoints,0
meb_part,exceptions,4
meb_part,hold_slack_ns,0.004397
meb_part,period_ns,8.68
meb_part,power_mw,8.85366
meb_part,setup_slack_ns,1.10103
meb_part,synth_cells,15325
meb_part,timed_endpoints,27398
meb_part,wire_length_um,1.49567e+06
meb_part_eco1,bench_cycles,16506
meb_part_eco1,bench_idle_end_ns,12213
meb_part_eco1,bench_idle_start_ns,7213
meb_part_eco1,bench_sample_gbps,2.5386
meb_part_eco1,bench_uplink_gbps,3.1997
meb_part_eco1,cell_area_um2,530641
meb_part_eco1,core_area_um2,1.97868e+06
meb_part_eco1,die_area_um2,2.00041e+06
meb_part_eco1,excepted_endpoints,0
meb_part_eco1,exceptions,4
meb_part_eco1,hold_slack_ns,0.004397
meb_part_eco1,period_ns,8.68
meb_part_eco1,power_mw,8.85366
meb_part_eco1,setup_slack_ns,1.10103
meb_part_eco1,synth_cells,15325
meb_part_eco1,timed_endpoints,27398
meb_part_eco1,wire_length_um,1.49568e+06
meb_top,bench_cycles,16506
meb_top,bench_idle_end_ns,12213
meb_top,bench_idle_start_ns,7213
meb_top,bench_sample_gbps,2.5386
meb_top,bench_uplink_gbps,3.1997
meb_top,cell_area_um2,177691
meb_top,core_area_um2,9.53091e+06
meb_top,die_area_um2,9.57071e+06
meb_top,excepted_endpoints,1694
meb_top,exceptions,14
meb_top,hold_slack_ns,0.013196
meb_top,max_delays_ns,8
meb_top,period_ns,8.68
meb_top,power_mw,47.0111
meb_top,setup_slack_ns,1.35997
meb_top,synth_cells,6456
meb_top,timed_endpoints,9157
meb_top,wire_length_um,1.16882e+06
meb_top_eco1,bench_cycles,16506
meb_top_eco1,bench_idle_end_ns,12213
meb_top_eco1,bench_idle_start_ns,7213
meb_top_eco1,bench_sample_gbps,2.5386
meb_top_eco1,bench_uplink_gbps,3.1997
meb_top_eco1,cell_area_um2,177691
meb_top_eco1,core_area_um2,9.53091e+06
meb_top_eco1,die_area_um2,9.57071e+06
meb_top_eco1,excepted_endpoints,1694
meb_top_eco1,exceptions,14
meb_top_eco1,hold_slack_ns,0.013226
meb_top_eco1,max_delays_ns,8
meb_top_eco1,period_ns,8.68
meb_top_eco1,power_mw,47.0115
meb_top_eco1,setup_slack_ns,1.34275
meb_top_eco1,synth_cells,6590
meb_top_eco1,timed_endpoints,9157
meb_top_eco1,wire_length_um,1.16795e+06
