name,figure,value
ewa_part,cell_area_um2,318099
ewa_part,core_area_um2,1.28024e+06
ewa_part,die_area_um2,1.32916e+06
ewa_part,excepted_endpoints,156
ewa_part,exceptions,5
ewa_part,hold_slack_ns,0.042455
ewa_part,multicycles,3
ewa_part,period_ns,8.5
ewa_part,power_mw,20.1889
ewa_part,setup_slack_ns,0.655253
ewa_part,synth_cells,14840
ewa_part,timed_endpoints,13643
ewa_part,wire_length_um,1.11615e+06
