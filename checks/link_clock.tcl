source [file join [file dirname [info script]] flat_load.tcl]

set corner [check_env CHECK_CORNER]
set insertion_limit [check_env CHECK_INSERTION_NS]
set skew_limit [check_env CHECK_SKEW_NS]
set mismatch_limit [check_env CHECK_MISMATCH_NS]

# Latency counts from the clock edge that captures: a register behind an inverted branch sees
# the falling pad edge half a period late. This holds while every latency is under half a
# period, which a tree inside the insertion limit is. Gives the late and the early latency
# under the SDC's derates, and the edge.
proc latency {pin period} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || abs($late) > 1e6 || $early eq "" || abs($early) > 1e6} {
        return {}
    }
    if {$late >= $period / 2.0} {
        return [list [expr {$late - $period / 2.0}] [expr {$early - $period / 2.0}] fall]
    }
    return [list $late $early rise]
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

    # skew over every register of the link, one end late and the other early
    set entries {}
    set sink_names {}
    foreach pin $sinks {
        set entry [latency $pin $period]
        if {$entry eq ""} {
            check_fail "[get_full_name $pin] has no arrival of $clock"
        }
        lassign $entry late early
        dict set sink_names [get_full_name $pin] [list $pin $late $early]
        lappend entries [list $pin $late $early]
    }
    set skew [lindex [ocv_skew $entries] 0]

    # data delay from each lane's pad, launched at the rising edge with no board delay
    set lanes [get_ports $ports]
    catch {unset_input_delay $lanes}
    set_input_delay 0 -clock $clock $lanes

    # Each lane's data against the clock of its capture registers, on both data edges: data late
    # against clock early, and data early against clock late. The two come from separate pads
    # and share no path.
    set insertion 0.0
    set mismatch 0.0
    set capture_entries {}
    foreach lane $lanes {
        set captures {}
        foreach data_pin [capture_pins $lane] {
            set register [get_cells -of_objects $data_pin]
            set clock_pins [get_pins -of_objects $register -filter "is_clock==1"]
            if {[llength $clock_pins] != 1 || ![dict exists $sink_names [get_full_name $clock_pins]]} {
                continue
            }
            lassign [latency $clock_pins $period] clock_late clock_early edge
            lappend capture_entries [dict get $sink_names [get_full_name $clock_pins]]
            set insertion [expr {max($insertion, $clock_late)}]
            dict lappend captures $edge [get_full_name $register]
            foreach data_edge {rise fall} {
                set data_late [get_property $data_pin arrival_max_$data_edge]
                set data_early [get_property $data_pin arrival_min_$data_edge]
                if {$data_late eq "" || abs($data_late) > 1e6 || $data_early eq "" || abs($data_early) > 1e6} {
                    check_fail "[get_full_name $data_pin] has no $data_edge arrival from [get_full_name $lane]"
                }
                set behind [expr {$data_late - $clock_early}]
                set ahead [expr {$data_early - $clock_late}]
                set mismatch [expr {max($mismatch, $behind, -$ahead)}]
                puts [format "%s %s %s-edge register, data %s: clock %.3f to %.3f ns, data %.3f to %.3f ns, mismatch %+.3f to %+.3f ns" \
                          $clock [get_full_name $lane] $edge $data_edge $clock_early $clock_late $data_early $data_late $ahead $behind]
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
    set capture_skew [lindex [ocv_skew $capture_entries] 0]

    puts [format "%s: insertion %.3f ns, skew %.3f ns over %d registers (%.3f ns over the %d capture registers), mismatch %.3f ns" \
              $clock $insertion $skew [llength $sinks] $capture_skew [llength $capture_entries] $mismatch]
    foreach {name value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit mismatch $mismatch $mismatch_limit] {
        if {$value > $limit} {
            puts [format "%s %s %.3f ns is over %.3f ns" $clock $name $value $limit]
            set failed 1
        }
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
