# functional mode
# scan_mode low: each clock mux passes its own pad's clock, and each clock gate follows its enable
set_case_analysis 0 [get_ports scan_mode]
# scan_en low: every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]
# The scan flops' own condition drops the scan data check while scan_en is low, but the timer keeps
# it, so it is disabled here: each step of a chain between two clock domains would otherwise be
# timed as a crossing that no functional value takes.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrb*}]

# sys_clk
set sys_period 8.5
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]
set_clock_uncertainty -setup 0.25 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]

# link clocks, one for each forwarded clock pad
set lnk_period 20.0
for {set link 0} {$link < 8} {incr link} {
    create_clock -name lnk_clk$link -period $lnk_period [get_ports "lnk_clk\[$link\]"]
}
set_clock_uncertainty -setup [expr {0.03 * $lnk_period}] [get_clocks lnk_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks lnk_clk*]

# rf_ref
set rf_period 25.0
create_clock -name rf_ref -period $rf_period [get_ports rf_ref]
set_clock_uncertainty -setup [expr {0.03 * $rf_period}] [get_clocks rf_ref]
set_clock_uncertainty -hold 0.05 [get_clocks rf_ref]

# out_clk, and its inverted copy forwarded with the data
set out_period 10.0
create_clock -name out_clk -period $out_period [get_ports out_clk]
create_generated_clock -name out_clk_fwd -source [get_ports out_clk] -divide_by 1 -invert [get_ports out_clk_fwd]
set_clock_uncertainty -setup [expr {0.03 * $out_period}] [get_clocks {out_clk out_clk_fwd}]
set_clock_uncertainty -hold 0.05 [get_clocks {out_clk out_clk_fwd}]
# The forwarded clock and its data each pass an output pad, so both clocks are propagated from the
# start: an ideal forwarded clock would leave out the 4 ns of its own pad.
set_propagated_clock [get_clocks {out_clk out_clk_fwd}]

# spi_sck
set spi_period 100.0
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]
set_clock_uncertainty -setup [expr {0.03 * $spi_period}] [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {out_data[*] out_clk_fwd}]
set_load 0.5 [get_ports {spi_miso scan_out[*]}]

# time_sync
# Timed at the pin, not against the tree's mean arrival: the board drives it 5.0 to 7.0 ns after
# the sys_clk rise at the pins, and its capture register stands beside its pad.
set_input_delay -clock sys_clk -max 7.0 [get_ports time_sync]
set_input_delay -clock sys_clk -min 5.0 [get_ports time_sync]

# mapping words
set map_words [get_cells {u_map_broadcast.map_phase* u_map_broadcast.map_time* u_map_broadcast.map_rate*}]
# The mapping words change only in the strobe cycle and are captured two cycles later, in the
# partitions, the merge arbiter and the register file's bucket register alike, so they have two
# periods to arrive. Nothing else reads them.
set_multicycle_path 2 -setup -from $map_words
# hold partner of the mapping words: the hold check stays on the launching edge
set_multicycle_path 1 -hold -from $map_words

# link data, centre-aligned on both edges of its forwarded clock
set lnk_valid 2.0
for {set link 0} {$link < 8} {incr link} {
    set lanes [get_ports "lnk_data\[[expr {4 * $link}]\] lnk_data\[[expr {4 * $link + 1}]\] lnk_data\[[expr {4 * $link + 2}]\] lnk_data\[[expr {4 * $link + 3}]\]"]
    set_input_delay -clock lnk_clk$link -max [expr {$lnk_period / 2 - $lnk_valid}] $lanes
    set_input_delay -clock lnk_clk$link -min $lnk_valid $lanes
    set_input_delay -clock lnk_clk$link -clock_fall -max [expr {$lnk_period / 2 - $lnk_valid}] -add_delay $lanes
    set_input_delay -clock lnk_clk$link -clock_fall -min $lnk_valid -add_delay $lanes
}

# output data against the forwarded clock: valid 3.5 ns before and 1.5 ns after each rise
set_output_delay -clock out_clk_fwd -max 3.5 [get_ports {out_data[*]}]
set_output_delay -clock out_clk_fwd -min -1.5 [get_ports {out_data[*]}]

# spi, mode 0: mosi and cs_n change after the falling edge, miso is taken at the next rise
set_input_delay -clock spi_sck -clock_fall -max 30.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max [expr {$spi_period / 2 - 30.0}] [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# scan ports
set_input_delay -clock sys_clk -max 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock sys_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock sys_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock sys_clk -min 0.0 [get_ports {scan_out[*]}]
# The scan outputs carry nothing in this mode, and the shift constraints time them at 40 ns.
# Their setup check is dropped here because the chain of P1 runs about 4 mm from the
# south-west corner to its pad on the north edge and through a slow output pad; hold stays.
# Before the layout swaps in the scan flops and stitches the chains, the outputs are tied low
# and have no path.
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrb*" *]]} {
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# power-up reset
set_input_delay -clock sys_clk 0.0 [get_ports rst_n]
# rst_n asserts asynchronously in every domain and each domain releases it through its own
# synchroniser, so the pad path is bounded to one core period instead of timed against a clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $sys_period
# rst_n has no hold relation with any clock
set_false_path -hold -from [get_ports rst_n]

# crossings: each bounded to the core period, without its hold check
proc bound_crossing {from to period} {
    # Every crossing passes a Gray-coded pointer, a toggle or held data through a two-stage
    # synchroniser, so its paths are bounded by the faster clock's period, not timed as synchronous.
    set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $period
    # a synchronised crossing has no hold relation
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
for {set link 0} {$link < 8} {incr link} {
    bound_crossing lnk_clk$link sys_clk $sys_period
    bound_crossing sys_clk lnk_clk$link $sys_period
}
bound_crossing rf_ref sys_clk $sys_period
bound_crossing out_clk sys_clk $sys_period
bound_crossing sys_clk out_clk $sys_period
bound_crossing spi_sck sys_clk $sys_period
bound_crossing sys_clk spi_sck $sys_period
