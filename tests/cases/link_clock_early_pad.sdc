# A routed chip whose link 0 clock pad is fast on early timing alone, for checks/link_clock.tcl:
# the pad's falling edge is given no early delay. Only a reading that takes the clock early
# against the data late can see it, at the falling-edge capture registers.
set_assigned_delay -cell -min -fall -from [get_pins u_pad_lnk_clk_0/pad] -to [get_pins u_pad_lnk_clk_0/p2c] 0.0
