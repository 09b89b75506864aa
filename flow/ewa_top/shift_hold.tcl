# In shift every clock mux passes sys_clk, so the crossings between the clocks' trees become
# paths of one clock, and the flow's repair, which reads only the functional constraints, leaves
# their hold and the setup of scan_en's tree open. This pass repairs both under the shift
# constraints alone; its hold buffers stand on scan data inputs and on the crossings, whose
# functional bound is a full core period.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

source $::env(SHIFT_SETUP_TCL)
report_worst_slack -max -digits 3

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(DATABASE)
