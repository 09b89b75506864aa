# gatesyn script for the chip top, with the partition as a black box timed by its abstract;
# inputs come from tools/top.mk through the environment
set results $::env(SYNTH_RESULTS)
set top $::env(DESIGN_NAME)

# libraries, pads, memories and the partition's view last
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef -library $lef
}

# settings
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity
set_reset_inputs rst_n

# registers pair by name with the RTL for the sign-off and equivalence checks
set_register_policy keep
set_keep_registers

# link receivers and the output registers keep their borders, so that the floorplan can fence
# each of them beside its pads by instance name
set_keep_hierarchy -ports link_rx out_phy

read_rtl -top $top -blackbox ewa_part {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates, clock muxes and the forwarded clock's inverter stay as written
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical {u_*clk_mux* u_rf_ref_mux* u_spi_sck_mux* u_out_clk_fwd_inv*}]

# both tie cells of each metal revision bit stay, and no constant is folded into the read mux
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]

synthesize -stages $results/stages

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
write_netlist $results/1_2_yosys.v
