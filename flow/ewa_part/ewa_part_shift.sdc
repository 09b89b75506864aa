source /opt/signoff/sdc.tcl

set period 40.0

# sys_clk
create_clock -name sys_clk -period $period [get_ports sys_clk]
set_clock_uncertainty -setup 0.25 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: every clock gate open, every flop on its scan input
set_case_analysis 1 [get_ports scan_mode]
# shift mode: chains selected
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# The chains pass through the top's own registers, so scan_in comes from a top register and
# scan_out goes to one. Their budgets are the functional ones as shares of the shift period.
# The other ports keep the same shares too, so that every path in shift stays timed, even
# though the top's registers at those ports are shifting as well.
set outside [at_mean_arrival sys_clk]
set_input_delay {*}$outside -max [expr {0.60 * $period}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.60 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
