# A routed chip whose link 0 clock tree has one slow branch, for checks/link_clock.tcl: the cell
# that clocks the falling-edge capture register of lane 0 takes 1.5 ns.
set branch [get_pins -of_objects [get_nets -of_objects [get_pins {u_link_rx0/u_capture.fall_data[0]$_DFF_N_/CLK}]] \
    -filter "direction==output"]
set_assigned_delay -cell -from [get_pins -of_objects [get_cells -of_objects $branch] -filter "direction==input"] -to $branch 1.5
