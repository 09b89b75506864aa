# The link data delays are set on the global routes, and the extracted layout moves a capture
# register's clock against its data by up to about 0.06 ns. This pass reads the routed database
# at the slow corner alone, with its max RC extraction, and gives each capture register whose data
# edge lies more than the aim from its clock one more delay cell, where that brings both edges
# nearer, then routes the new nets. Each new cell is timed in place at every size on the list and
# the size that centres the register best is kept, because the registers' windows sit within
# 0.04 ns of the limit and no fixed delay per cell is that close.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(SPEF)

set block [ord::get_db_block]
set half_period 10.0
# With on-chip variation the data window of one register runs from its rising data edge taken
# early to its falling data edge taken late, and its clock may come early or late. Clock and
# data together span about 1.1 to 1.2 ns at the slow corner, so a register can come no closer
# than half of that, near the 0.6 ns limit. The aim stays at the limit less 0.15 ns, below every
# register's floor, so that each one is brought as near the middle of its window as the cells
# allow.
set aim 0.45
set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# data edges against the capturing clock edge, as the link clock check measures them: the
# earliest data edge taken early against the clock taken late, and the latest data edge taken
# late against the clock taken early; the input delays put each data edge between 2 ns and 8 ns
# after the rising clock edge
proc edge_mismatch {clock_pin data_pin falling} {
    set clock_late [get_property $clock_pin arrival_max_rise]
    set clock_early [get_property $clock_pin arrival_min_rise]
    if {$falling} {
        set clock_late [expr {$clock_late - $::half_period}]
        set clock_early [expr {$clock_early - $::half_period}]
    }
    set ahead {}
    set behind {}
    foreach transition {rise fall} {
        lappend ahead [expr {[get_property $data_pin arrival_min_$transition] - 2.0 - $clock_late}]
        lappend behind [expr {[get_property $data_pin arrival_max_$transition] - $::half_period - 8.0 - $clock_early}]
    }
    list [tcl::mathfunc::min {*}$ahead] [tcl::mathfunc::max {*}$behind]
}

# worst edge of a register against its clock
proc register_worst {name falling} {
    lassign [edge_mismatch [get_pins $name/CLK] [get_pins $name/D] $falling] early late
    return [expr {max(-$early, $late)}]
}

proc set_masters {cells masters} {
    foreach cell $cells master $masters {
        set fixed [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $cell swapMaster [[ord::get_db] findMaster $master]
        $cell setDoNotTouch $fixed
    }
}

proc masters_of {cells} {
    lmap cell $cells {[$cell getMaster] getName}
}

# Steepest descent over the sizes of the given cells: each step takes the one change of size
# that brings the register nearest the middle of its window, or where no single change helps,
# the best change of two cells at once, since a larger cell before a smaller one can move the
# data by less than any one step. Leaves the cells at the best sizes and returns the worst edge.
proc centre_register {name falling cells} {
    set best_worst [register_worst $name $falling]
    set count [llength $cells]
    while {1} {
        set current [masters_of $cells]
        set step {}
        for {set index 0} {$index < $count} {incr index} {
            foreach master $::delay_cells {
                if {$master eq [lindex $current $index]} continue
                set trial [lreplace $current $index $index $master]
                set_masters $cells $trial
                set worst [register_worst $name $falling]
                if {$worst < $best_worst - 0.001} {
                    set best_worst $worst
                    set step $trial
                }
            }
        }
        if {![llength $step]} {
            for {set first 0} {$first < $count} {incr first} {
                for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                    foreach master_a $::delay_cells {
                        if {$master_a eq [lindex $current $first]} continue
                        foreach master_b $::delay_cells {
                            if {$master_b eq [lindex $current $second]} continue
                            set trial [lreplace [lreplace $current $first $first $master_a] $second $second $master_b]
                            set_masters $cells $trial
                            set worst [register_worst $name $falling]
                            if {$worst < $best_worst - 0.001} {
                                set best_worst $worst
                                set step $trial
                            }
                        }
                    }
                }
            }
        }
        if {![llength $step]} {
            set_masters $cells $current
            return $best_worst
        }
        set_masters $cells $step
    }
}

set pending {}
foreach clock_pin [all_registers -clock_pins] {
    set register [get_cells -of_objects $clock_pin]
    set name [get_full_name $register]
    if {![regexp {^u_link_rx([0-7])/u_capture\.(rise|fall)_data} $name - link edge]} continue
    lassign [edge_mismatch $clock_pin [get_pins $name/D] [expr {$edge eq "fall"}]] early late
    if {max(-$early, $late) > $aim} {
        lappend pending [list $name $link $edge $early $late]
    }
}
puts "eco: [llength $pending] capture registers beyond the aim"

if {[llength $pending]} {
    remove_fillers
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental

    set touched {}
    set added 0
    set resized 0
    foreach entry $pending {
        lassign $entry name link edge early late
        set register [$block findInst $name]
        set data [$register findITerm D]
        set falling [expr {$edge eq "fall"}]

        # the buffers and delay cells that feed this register alone
        set chain {}
        set original {}
        set net [$data getNet]
        while {[llength [$net getITerms]] == 2} {
            set driver [[$net getFirstOutput] getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
            lappend chain $driver
            lappend original [[$driver getMaster] getName]
            set net [[$driver findITerm A] getNet]
        }

        # the feed alone, then the feed with one more cell at the register
        set feed_worst [centre_register $name $falling $chain]
        set feed_masters [masters_of $chain]
        set_masters $chain $original
        set input [$data getNet]
        # a name that no earlier pass has used
        set serial 0
        while {[$block findInst "lnk${link}_${edge}_eco_$serial"] ne "NULL"} {
            incr serial
        }
        set out_net [odb::dbNet_create $block "lnk${link}_${edge}_eco_${serial}_out"]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] "lnk${link}_${edge}_eco_$serial"]
        [$delay findITerm A] connect $input
        $data disconnect
        $data connect $out_net
        [$delay findITerm X] connect $out_net
        $delay setLocation {*}[$register getLocation]
        $delay setPlacementStatus PLACED
        set best_worst [centre_register $name $falling [concat $chain [list $delay]]]
        if {$best_worst < $feed_worst - 0.001} {
            set best [[$delay getMaster] getName]
            $delay setDoNotTouch 1
            lappend touched $input
            incr added
        } else {
            set best ""
            $data disconnect
            $data connect $input
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $out_net
            set_masters $chain $feed_masters
            set best_worst $feed_worst
        }

        # cells whose size changed move to legal sites and their nets are routed again
        set sizes {}
        foreach cell $chain was $original {
            set master [[$cell getMaster] getName]
            lappend sizes [regsub {^sg13g2_} $master {}]
            if {$master ne $was} {
                $cell setPlacementStatus PLACED
                foreach pin {A X} {
                    lappend touched [[$cell findITerm $pin] getNet]
                }
                incr resized
            }
        }
        puts [format "eco: %s data %+.3f %+.3f ns against its clock, %.3f ns after; feed %s, %s" $name $early $late \
            $best_worst [expr {[llength $sizes] ? [join $sizes " "] : "shared"}] \
            [expr {$best eq "" ? "no new cell" : "new $best"}]]
    }
    set touched [lsort -unique $touched]
    puts "eco: $added link delay cells added, $resized feed cells resized"
    global_connect
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
write_db $::env(DATABASE)
