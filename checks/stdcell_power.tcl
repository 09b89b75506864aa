source [file join [file dirname [info script]] flat_load.tcl]

set activity [check_env CHECK_ACTIVITY]
if {![file readable $activity]} {
    check_fail "no activity at $activity"
}
if {[string match *.saif $activity]} {
    read_saif -scope [check_env CHECK_SCOPE] $activity
} else {
    read_vcd -scope [check_env CHECK_SCOPE] $activity
}
report_power

# design_power gives internal, switching, leakage and total for the design, then for the
# sequential, combinational, clock, macro and pad groups
set power [sta::design_power [sta::cmd_corner]]
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
puts [format "POWER stdcell %.6e total %.6e" [expr {$total - $macro - $pad}] $total]
