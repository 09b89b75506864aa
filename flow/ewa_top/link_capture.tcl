# Link capture branches. The input pads delay a falling edge about 0.6 ns more than a rising
# one, on the clock and on the data alike, so the falling-edge capture registers, which take the
# falling pad edge, came 0.7 ns after the rest of their receiver. Each falling-edge branch is
# therefore taken straight from its clock mux. The data delays follow at global routing.
set block [ord::get_db_block]

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "link capture: [$net getName] has no driver"
    }
    return $driver
}

proc clock_input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "link capture: [$inst getName] has no input"
}

set branches [dict create]
for {set link 0} {$link < 8} {incr link} {
    set mux [$block findInst "u_lnk_clk_mux_$link.u_mux"]
    set root [[$mux findITerm X] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        # tie cells made for the scan flops carry the flops' names too
        if {[$inst findITerm CLK] eq "NULL"} continue
        if {[string match "u_link_rx$link/u_capture.fall_data*" $name]} {
            # the inverter that clocks it, and the nets from the mux down to that inverter
            set inverter [[driver_of [[$inst findITerm CLK] getNet]] getInst]
            set path {}
            set polarity {}
            set net [[clock_input_of $inverter] getNet]
            while {$net ne $root} {
                set path [linsert $path 0 $net]
                set net [[clock_input_of [[driver_of $net] getInst]] getNet]
            }
            # the net nearest the mux with the polarity of the inverter's input
            set inverted 0
            set target $root
            foreach net $path {
                incr inverted [string match {*inv*} [[[[driver_of $net] getInst] getMaster] getName]]
                lappend polarity [list $net [expr {$inverted % 2}]]
            }
            if {$inverted % 2} {
                set target [lindex [lsearch -inline -index 1 $polarity 1] 0]
            }
            # an inverter shared with a register already seen hangs from the mux already
            if {[llength $path]} {
                set input [clock_input_of $inverter]
                $input disconnect
                $input connect $target
                incr moved
                # the nets of the old path that keep the inverter's polarity, nearest the mux first
                set depths [expr {$inverted % 2 ? {} : [list $root]}]
                foreach entry $polarity {
                    if {[lindex $entry 1] == $inverted % 2} {
                        lappend depths [lindex $entry 0]
                    }
                }
                dict lappend branches $link [list $input $depths [expr {$inverted % 2 ? "rise" : "fall"}]]
            }
        }
    }
    puts "link capture: link $link, $moved falling-edge branches taken from the mux"
}

# Branch depth. Taken from the mux, a link's falling-edge registers came 0.1 to 0.4 ns ahead of
# the rest of its receiver (link 3 on run 25's layout), more than the 0.5 ns link skew leaves
# room for under on-chip variation. Each branch moves down its old path to the net that brings
# its registers nearest the median latency of the link's other registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# latency from the edge that captures, as the link clock check takes it
proc capture_latency {pin period} {
    set arrival [get_property $pin arrival_max_rise]
    return [expr {$arrival >= $period / 2.0 ? $arrival - $period / 2.0 : $arrival}]
}

dict for {link entries} $branches {
    set clock [get_clocks lnk_clk$link]
    set period [get_property $clock period]
    set branch_latency {}
    set others {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set latency [capture_latency $pin $period]
        if {[string match "u_link_rx$link/u_capture.fall_data*" [get_full_name $pin]]} {
            lappend branch_latency $latency
        } else {
            lappend others $latency
        }
    }
    set others [lsort -real $others]
    set median [lindex $others [expr {[llength $others] / 2}]]
    set start [expr {[tcl::mathfunc::max {*}$branch_latency]}]

    foreach entry $entries {
        # the edge on these nets that the falling pad edge makes
        lassign $entry input depths edge
        set root [lindex $depths 0]
        set root_arrival [get_property [pin_of [driver_of $root]] arrival_max_$edge]
        set best $root
        set best_estimate $start
        set best_gap [expr {abs($start - $median)}]
        foreach net [lrange $depths 1 end] {
            # the cells' Liberty limits fanout to 8
            if {[llength [$net getITerms]] > 8} continue
            set estimate [expr {$start + [get_property [pin_of [driver_of $net]] arrival_max_$edge] - $root_arrival}]
            if {abs($estimate - $median) < $best_gap} {
                set best $net
                set best_estimate $estimate
                set best_gap [expr {abs($estimate - $median)}]
            }
        }
        if {$best ne $root} {
            $input disconnect
            $input connect $best
        }
        puts [format "link capture: link %d, branch from %s, %.3f ns (%.3f from the mux) against a median of %.3f ns" \
                  $link [$best getName] $best_estimate $start $median]
    }
}
estimate_parasitics -placement
