# clock muxes back on the sys_clk tree
source $::env(TOP_FLOW_DIR)/clock_mux_join.tcl

# link capture branches
source $::env(TOP_FLOW_DIR)/link_capture.tcl

# Port budgets and the forwarded clock count from the built trees, so the constraints are read
# again before the repair.
set ::clock_tree_built 1
source $::env(TOP_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair
repair_timing_helper

# legalise
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
