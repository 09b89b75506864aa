# A routed chip whose sys_clk tree has one slow leaf, for checks/clock_tree.tcl: the buffer that
# clocks the merge arbiter's closed_relay_q[46] takes 1.5 ns, so its registers come about 1.3 ns
# after their neighbours.
set leaf [get_pins -of_objects [get_nets -of_objects [get_pins {u_merge_arbiter.closed_relay_q[46]$_DFF_P_/CLK}]] \
    -filter "direction==output"]
set_assigned_delay -cell -from [get_pins -of_objects [get_cells -of_objects $leaf] -filter "direction==input"] -to $leaf 1.5
