# shift mode
# scan_mode high: every clock mux passes sys_clk, every clock gate is open and every reset is held off
set_case_analysis 1 [get_ports scan_mode]

# sys_clk, the only clock while shifting
set sys_period 40.0
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]
set_clock_uncertainty -setup 0.25 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {out_data[*] out_clk_fwd}]
set_load 0.5 [get_ports {spi_miso scan_out[*]}]

# The tester changes the inputs a quarter period after each sys_clk rise and strobes scan_out
# a quarter period before the next rise, which the output delay of a quarter period times.
# Falling-edge flops take their inputs half a period later, and out_clk_fwd follows sys_clk
# inverted.
set window [expr {0.25 * $sys_period}]

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -clock sys_clk -max $window $scan_inputs
set_input_delay -clock sys_clk -min $window $scan_inputs
set_output_delay -clock sys_clk -max $window [get_ports {scan_out[*]}]
set_output_delay -clock sys_clk -min 0.0 [get_ports {scan_out[*]}]

# The other ports are held still or ignored by the tester while the chains shift. Inputs keep
# the scan inputs' timing and outputs are held to the period alone, since the tester strobes
# none of them, so that every path in this mode stays timed; the functional clock pads reach
# nothing here, because their muxes pass sys_clk.
set functional_inputs [get_ports {lnk_clk[*] lnk_data[*] out_clk rf_ref spi_sck spi_cs_n spi_mosi rst_n time_sync}]
set functional_outputs [get_ports {out_data[*] out_clk_fwd spi_miso}]
set_input_delay -clock sys_clk -max $window $functional_inputs
set_input_delay -clock sys_clk -min $window $functional_inputs
set_output_delay -clock sys_clk -max 0.0 $functional_outputs
set_output_delay -clock sys_clk -min 0.0 $functional_outputs
