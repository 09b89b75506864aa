source [file join [file dirname [info script]] flat_load.tcl]

set corner [check_env CHECK_CORNER]
set insertion_limit [check_env CHECK_INSERTION_NS]
set skew_limit [check_env CHECK_SKEW_NS]
set mismatch_limit [check_env CHECK_MISMATCH_NS]

# Latency counts from the clock edge that captures: a register behind an inverted branch sees
# the falling pad edge half a period late. This holds while every latency is under half a
# period, which a tree inside the insertion limit is.
proc latency {pin period} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        return {}
    }
    if {$arrival >= $period / 2.0} {
        return [list [expr {$arrival - $period / 2.0}] fall]
    }
    return [list $arrival rise]
}

# data pins of the registers that a port reaches through buffers, pads and delay cells
proc capture_pins {port} {
    set found {}
    set pending [get_nets -of_objects $port]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[lsearch -exact $seen [get_full_name $net]] >= 0} {
            continue
        }
        lappend seen [get_full_name $net]
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            if {[llength [get_pins -of_objects $cell -filter "is_clock==1"]]} {
                lappend found $pin
            } else {
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    lappend pending {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    return $found
}

set failed 0
set worst_insertion 0.0
set worst_skew 0.0
set worst_mismatch 0.0
foreach {clock ports} [check_env CHECK_LINKS] {
    set period [get_property [get_clocks $clock] period]
    set sinks [clock_sinks $clock]
    if {[llength $sinks] == 0} {
        check_fail "no register is clocked by $clock"
    }

    # skew over every register of the link
    set latencies {}
    set sink_names {}
    foreach pin $sinks {
        dict set sink_names [get_full_name $pin] 1
        set entry [latency $pin $period]
        if {$entry eq ""} {
            check_fail "[get_full_name $pin] has no arrival of $clock"
        }
        lappend latencies [lindex $entry 0]
    }
    set skew [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]

    # data delay from each lane's pad, launched at the rising edge with no board delay
    set lanes [get_ports $ports]
    catch {unset_input_delay $lanes}
    set_input_delay 0 -clock $clock $lanes

    set insertion 0.0
    set mismatch 0.0
    foreach lane $lanes {
        set captures {}
        foreach data_pin [capture_pins $lane] {
            set register [get_cells -of_objects $data_pin]
            set clock_pins [get_pins -of_objects $register -filter "is_clock==1"]
            if {[llength $clock_pins] != 1 || ![dict exists $sink_names [get_full_name $clock_pins]]} {
                continue
            }
            lassign [latency $clock_pins $period] clock_latency edge
            set insertion [expr {max($insertion, $clock_latency)}]
            dict lappend captures $edge [get_full_name $register]
            foreach data_edge {rise fall} {
                set data_delay [get_property $data_pin arrival_max_$data_edge]
                set difference [expr {$data_delay - $clock_latency}]
                set mismatch [expr {max($mismatch, abs($difference))}]
                puts [format "%s %s %s-edge register, data %s: clock %.3f ns, data %.3f ns, mismatch %+.3f ns" \
                          $clock [get_full_name $lane] $edge $data_edge $clock_latency $data_delay $difference]
            }
        }
        foreach edge {rise fall} {
            set count [expr {[dict exists $captures $edge] ? [llength [dict get $captures $edge]] : 0}]
            if {$count != 1} {
                puts "[get_full_name $lane] has $count $edge-edge capture registers, not one"
                set failed 1
            }
        }
    }

    puts [format "%s: insertion %.3f ns, skew %.3f ns over %d registers, mismatch %.3f ns" \
              $clock $insertion $skew [llength $sinks] $mismatch]
    if {$insertion > $insertion_limit || $skew > $skew_limit || $mismatch > $mismatch_limit} {
        set failed 1
    }
    set worst_insertion [expr {max($worst_insertion, $insertion)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    set worst_mismatch [expr {max($worst_mismatch, $mismatch)}]
}

puts [format "FIGURE lnk_clk_insertion_ns_%s %.3f" $corner $worst_insertion]
puts [format "FIGURE lnk_clk_skew_ns_%s %.3f" $corner $worst_skew]
puts [format "FIGURE lnk_clk_data_mismatch_ns_%s %.3f" $corner $worst_mismatch]
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
