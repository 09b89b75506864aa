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
report_activity_annotation
report_power

# design_power gives internal, switching, leakage and total for the design, then for the
# sequential, combinational, clock, macro and pad groups
set power [sta::design_power [sta::cmd_corner]]
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
puts [format "POWER stdcell %.6e total %.6e" [expr {$total - $macro - $pad}] $total]

# every standard cell's power, for the breakdown by group
if {[info exists ::env(CHECK_INSTANCES)] && $::env(CHECK_INSTANCES) ne ""} {
    set corner [sta::cmd_corner]
    set out [open $::env(CHECK_INSTANCES) w]
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical]} {
            continue
        }
        set cell [get_property $inst ref_name]
        if {[string match RM_* $cell] || [string match *IOPad* $cell] || [string match bondpad* $cell]} {
            continue
        }
        set power [sta::instance_power $inst $corner]
        set toggles 0.0
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
            set toggles [lindex [get_property $pin activity] 0]
            break
        }
        puts $out [format "%s %s %.6e %.6e" [get_full_name $inst] $cell [lindex $power 3] $toggles]
    }
    close $out
}
