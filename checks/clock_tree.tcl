source [file join [file dirname [info script]] flat_load.tcl]

set clock [check_env CHECK_CLOCK sys_clk]
set insertion_limit [check_env CHECK_INSERTION_NS]
set skew_limit [check_env CHECK_SKEW_NS]

# every flop and macro clock pin of the clock, through both levels; each arrival is the late
# one from the pad, so insertion and skew carry the same derate
set sinks [clock_sinks $clock]
if {[llength $sinks] == 0} {
    check_fail "no register is clocked by $clock"
}
set latest -1e30
set earliest 1e30
set earliest_early 1e30
set unclocked 0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        incr unclocked
        continue
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    set early [get_property $pin arrival_min_rise]
    if {$early ne "" && $early < $earliest_early} {
        set earliest_early $early
    }
}
if {$unclocked} {
    check_fail "$unclocked of [llength $sinks] clock pins of $clock have no arrival"
}

set skew [expr {$latest - $earliest}]
puts [format "%d clock pins of %s" [llength $sinks] $clock]
puts [format "latest %.3f ns at %s" $latest $latest_pin]
puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "FIGURE %s_insertion_ns %.3f" $clock $latest]
puts [format "FIGURE %s_skew_ns %.3f" $clock $skew]
puts [format "spread with the early derate on the earliest pin %.3f ns, for information" [expr {$latest - $earliest_early}]]
set failed 0
if {$latest > $insertion_limit} {
    puts [format "insertion %.3f ns is over %.3f ns" $latest $insertion_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "skew %.3f ns is over %.3f ns" $skew $skew_limit]
    set failed 1
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
