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
# inputs that the board times at the pins: setup and hold slack from each
if {[info exists ::env(CHECK_PORT_SLACK)]} {
    foreach port $::env(CHECK_PORT_SLACK) {
        if {[llength [get_ports -quiet $port]] == 0} {
            check_fail "no port $port"
        }
        foreach {kind delay} {setup max hold min} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
            if {[llength $ends] == 0} {
                check_fail "no timed path from $port"
            }
            puts [format "FIGURE %s_%s_slack_ns_%s %.3f" $port $kind $name [get_property [lindex $ends 0] slack]]
        }
    }
}

set failed [expr {$setup < 0.0 || $hold < 0.0}]
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
