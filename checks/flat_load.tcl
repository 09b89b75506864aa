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
