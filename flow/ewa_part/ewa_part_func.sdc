source /opt/signoff/sdc.tcl

set period 8.5

# sys_clk
create_clock -name sys_clk -period $period [get_ports sys_clk]
set_clock_uncertainty -setup 0.25 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]

# port electrical
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 $outputs

# Every input is launched by a register in the top and every output is captured by one, with
# the wire across a channel (a relay register is added for runs over 1.5 mm) between them. The
# top gets 60% of the period for its clock to output, buffered wire and the channel, and the
# partition keeps 40% for its port buffer, wire and the entry register's setup; outputs leave
# from registers, so 40% covers clock to output and the wire to the pin. The early side is 0,
# as a top register and a short wire can take the whole hold margin.
set outside [at_mean_arrival sys_clk]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# mapping words
set map_words [get_ports {map_phase[*] map_time[*] map_rate[*]}]

# The mapping words change only in the cycle in which map_strobe is high, and the capture
# registers load them two cycles later, so the words have two periods to arrive.
set_multicycle_path 2 -setup -from $map_words
# hold partner: keeps the hold check on the launching edge
set_multicycle_path 1 -hold -from $map_words
