source [file join [file dirname [info script]] flat_load.tcl]

set name [check_env CHECK_NAME]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_tns -digits 3

puts [format "FIGURE flat_wns_ns_%s %.3f" $name [expr {min($setup, 0.0)}]]
puts [format "FIGURE flat_worst_setup_ns_%s %.3f" $name $setup]
puts [format "FIGURE flat_worst_hold_ns_%s %.3f" $name $hold]
set failed [expr {$setup < 0.0 || $hold < 0.0}]
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
