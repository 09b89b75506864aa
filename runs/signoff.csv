name,figure,value
ewa_part,cell_area_um2,314013
ewa_part,core_area_um2,1.28024e+06
ewa_part,die_area_um2,1.32916e+06
ewa_part,excepted_endpoints,156
ewa_part,exceptions,5
ewa_part,hold_slack_ns,0.063099
ewa_part,multicycles,3
ewa_part,period_ns,8.5
ewa_part,power_mw,18.2931
ewa_part,setup_slack_ns,0.825962
ewa_part,synth_cells,14840
ewa_part,timed_endpoints,13643
ewa_part,wire_length_um,1.07333e+06
