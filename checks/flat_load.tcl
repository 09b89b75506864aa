proc check_fail {message} {
    puts $message
    puts "FAIL"
    exit 1
}

proc check_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    check_fail "$name is not set"
}

foreach lib [check_env CHECK_LIBS] {
    if {![file readable $lib]} {
        check_fail "no Liberty file at $lib"
    }
    read_liberty $lib
}

# Either one database with estimated or extracted wires, or the routed netlists of every level
# with their extracted parasitics, each partition's read once for every copy.
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
    if {![file readable $::env(CHECK_DATABASE)]} {
        check_fail "no layout at $::env(CHECK_DATABASE)"
    }
    read_db $::env(CHECK_DATABASE)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        if {![file readable $::env(CHECK_SPEF)]} {
            check_fail "no parasitics at $::env(CHECK_SPEF)"
        }
        read_spef $::env(CHECK_SPEF)
    } else {
        estimate_parasitics -placement
        puts "parasitics estimated from placement, not extracted"
    }
} else {
    set levels [check_env CHECK_LEVELS]
    foreach {level netlist spef copies} $levels {
        foreach file [list $netlist $spef] {
            if {![file readable $file]} {
                check_fail "no routed $level layout at $file"
            }
        }
    }
    foreach {level netlist spef copies} $levels {
        read_verilog $netlist
    }
    link_design [check_env CHECK_TOP]
    foreach {level netlist spef copies} $levels {
        if {[llength $copies] == 0} {
            read_spef $spef
        }
        foreach copy $copies {
            read_spef -path $copy $spef
        }
    }
}

foreach sdc [check_env CHECK_SDC] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Register and macro clock pins that the clock reaches in the loaded mode. all_registers -clock
# ignores case analysis and also returns every domain behind a clock mux whose test input is on
# the sys_clk tree, so the clocks that the timer propagates to each pin decide. A pin that
# another clock reaches too is refused, because its arrival can be that clock's.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set names [lmap reaching [get_property $pin clocks] {get_name $reaching}]
        if {[lsearch -exact $names $clock] < 0} {
            continue
        }
        if {[llength $names] > 1} {
            check_fail "[get_full_name $pin] is clocked by [join $names {, }], not by $clock alone"
        }
        lappend sinks $pin
    }
    return $sinks
}

# Worst skew between two clock pins with on-chip variation: one pin's late arrival less the
# other's early arrival, less the credit for the clock path that both share, which cannot be
# late and early at once. The credit is the late less the early arrival at the last pin that
# their late paths share, for the transition that both paths carry there; where the two carry
# different transitions, the smaller credit of the two is given. Each entry is {pin late early},
# both counted from the edge that the pin captures on. Returns the skew, its late pin, its early
# pin and the common pin.
proc ocv_skew {entries} {
    # each pin of the clock paths with its branches, and the latest and earliest sink below each
    # branch for each transition at the pin
    set tree {}
    set arrivals {}
    foreach entry $entries {
        lassign $entry pin late early
        set name [get_full_name $pin]
        set captured [get_property $pin arrival_max_rise]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "" || $path eq "NULL"} {
            check_fail "$name has no clock path"
        }
        set branch $name
        foreach step [lrange [$path pins] 1 end] {
            set node [get_full_name $step]
            if {![dict exists $arrivals $node]} {
                set times {}
                foreach key {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
                    set time [get_property $step $key]
                    lappend times [expr {$time eq "" || abs($time) > 1e6 ? "" : $time}]
                }
                dict set arrivals $node $times
            }
            # the transition on this path is the one that arrives last before the sink's own edge
            lassign [dict get $arrivals $node] rise - fall -
            set transition {}
            foreach candidate {rise fall} {
                set time [set $candidate]
                if {$time ne "" && $time <= $captured + 1e-6 && ($transition eq "" || $time > [set $transition])} {
                    set transition $candidate
                }
            }
            if {$transition eq ""} {
                check_fail "$node on the clock path of $name has no arrival before it"
            }
            if {[dict exists $tree $node $branch $transition]} {
                lassign [dict get $tree $node $branch $transition] latest latest_pin earliest earliest_pin
                if {$late > $latest} {
                    set latest $late
                    set latest_pin $name
                }
                if {$early < $earliest} {
                    set earliest $early
                    set earliest_pin $name
                }
                dict set tree $node $branch $transition [list $latest $latest_pin $earliest $earliest_pin]
            } else {
                dict set tree $node $branch $transition [list $late $name $early $name]
            }
            set branch $node
        }
    }

    # at each pin where paths part, the latest sink of one branch against the earliest of another
    set worst [list -1e30 {} {} {}]
    dict for {node branches} $tree {
        if {[dict size $branches] < 2} {
            continue
        }
        lassign [dict get $arrivals $node] max_rise min_rise max_fall min_fall
        set credit(rise) [expr {$max_rise ne "" && $min_rise ne "" ? $max_rise - $min_rise : 0.0}]
        set credit(fall) [expr {$max_fall ne "" && $min_fall ne "" ? $max_fall - $min_fall : 0.0}]
        set items {}
        dict for {branch transitions} $branches {
            dict for {transition sinks} $transitions {
                lappend items [list $branch $transition {*}$sinks]
            }
        }
        foreach later $items {
            lassign $later later_branch later_transition late late_pin
            foreach earlier $items {
                lassign $earlier earlier_branch earlier_transition - - early early_pin
                if {$later_branch eq $earlier_branch} {
                    continue
                }
                set given [expr {min($credit($later_transition), $credit($earlier_transition))}]
                set skew [expr {$late - $early - $given}]
                if {$skew > [lindex $worst 0]} {
                    set worst [list $skew $late_pin $early_pin $node]
                }
            }
        }
    }
    if {[lindex $worst 0] < -1e29} {
        return [list 0.0 {} {} {}]
    }
    return $worst
}
