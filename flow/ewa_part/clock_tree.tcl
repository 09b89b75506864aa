# Port budgets count from the tree's mean arrival, so the constraints are read again once the
# tree stands and the repair sees the budgets that sign-off will.
set ::clock_tree_built 1
source $::env(PART_TIMING_SDC)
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
