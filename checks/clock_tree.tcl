source [file join [file dirname [info script]] flat_load.tcl]

set clock [check_env CHECK_CLOCK sys_clk]
set insertion_limit [check_env CHECK_INSERTION_NS]
set skew_limit [check_env CHECK_SKEW_NS]

# every flop and macro clock pin of the clock, through both levels, with its late and early
# arrival from the pad under the SDC's derates
set sinks [clock_sinks $clock]
if {[llength $sinks] == 0} {
    check_fail "no register is clocked by $clock"
}
set latest -1e30
set earliest 1e30
set earliest_early 1e30
set unclocked 0
set entries {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$arrival eq "" || abs($arrival) > 1e6 || $early eq "" || abs($early) > 1e6} {
        incr unclocked
        continue
    }
    lappend entries [list $pin $arrival $early]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    set earliest_early [expr {min($earliest_early, $early)}]
}
if {$unclocked} {
    check_fail "$unclocked of [llength $sinks] clock pins of $clock have no arrival"
}

lassign [ocv_skew $entries] skew skew_late_pin skew_early_pin common_pin
puts [format "%d clock pins of %s" [llength $sinks] $clock]
puts [format "latest %.3f ns at %s" $latest $latest_pin]
puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "worst pair: %s late, %s early, apart at %s" $skew_late_pin $skew_early_pin $common_pin]
puts [format "FIGURE %s_insertion_ns %.3f" $clock $latest]
puts [format "FIGURE %s_skew_ns %.3f" $clock $skew]
puts [format "spread of the late arrivals %.3f ns, and of late against early without the common path's credit %.3f ns, for information" \
          [expr {$latest - $earliest}] [expr {$latest - $earliest_early}]]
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
