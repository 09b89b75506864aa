name,figure,value
ewa_part,cell_area_um2,335156
ewa_part,core_area_um2,1.27841e+06
ewa_part,die_area_um2,1.3273e+06
ewa_part,excepted_endpoints,156
ewa_part,exceptions,5
ewa_part,hold_slack_ns,0.080642
ewa_part,multicycles,3
ewa_part,period_ns,8.5
ewa_part,power_mw,16.1716
ewa_part,setup_slack_ns,0.781014
ewa_part,synth_cells,15537
ewa_part,timed_endpoints,13697
ewa_part,wire_length_um,1.30617e+06
ewa_part-drill,cell_area_um2,323431
ewa_part-drill,core_area_um2,1.28024e+06
ewa_part-drill,die_area_um2,1.32916e+06
ewa_part-drill,excepted_endpoints,156
ewa_part-drill,exceptions,5
ewa_part-drill,hold_slack_ns,0.051752
ewa_part-drill,multicycles,3
ewa_part-drill,period_ns,8.5
ewa_part-drill,power_mw,16.1395
ewa_part-drill,setup_slack_ns,0.60947
ewa_part-drill,synth_cells,14929
ewa_part-drill,timed_endpoints,13604
ewa_part-drill,wire_length_um,1.14018e+06
ewa_top,bench_idle_end_ns,87643.8
ewa_top,bench_idle_start_ns,82643.8
ewa_top,bench_merge_mhits,117.65
ewa_top,bench_spill_end_ns,26483.8
ewa_top,bench_spill_start_ns,10483.8
ewa_top,bench_stall_kept_hits,102
ewa_top,bench_worst_hit_age_ns,1440
ewa_top,cell_area_um2,969995
ewa_top,core_area_um2,1.08757e+07
ewa_top,die_area_um2,1.6e+07
ewa_top,excepted_endpoints,3530
ewa_top,exceptions,23
ewa_top,hold_slack_ns,0.102421
ewa_top,max_delays_ns,8.5
ewa_top,multicycles,3
ewa_top,period_ns,8.5
ewa_top,power_mw,148.333
ewa_top,setup_slack_ns,0.380495
ewa_top,synth_cells,40325
ewa_top,timed_endpoints,35534
ewa_top,wire_length_um,3.51085e+06
ewa_top-drill,bench_idle_end_ns,80983.8
ewa_top-drill,bench_idle_start_ns,75983.8
ewa_top-drill,bench_merge_mhits,117.65
ewa_top-drill,bench_spill_end_ns,19823.8
ewa_top-drill,bench_spill_start_ns,3823.8
ewa_top-drill,bench_stall_kept_hits,101
ewa_top-drill,bench_worst_hit_age_ns,1439.9
ewa_top-drill,cell_area_um2,963140
ewa_top-drill,core_area_um2,1.08757e+07
ewa_top-drill,die_area_um2,1.6e+07
ewa_top-drill,excepted_endpoints,3530
ewa_top-drill,exceptions,23
ewa_top-drill,hold_slack_ns,0.119177
ewa_top-drill,max_delays_ns,8.5
ewa_top-drill,multicycles,3
ewa_top-drill,period_ns,8.5
ewa_top-drill,power_mw,112.665
ewa_top-drill,setup_slack_ns,0.219093
ewa_top-drill,synth_cells,40338
ewa_top-drill,timed_endpoints,35433
ewa_top-drill,wire_length_um,3.64987e+06
