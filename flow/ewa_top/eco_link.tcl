# The link data delays are set on the global routes, and the extracted layout moves a capture
# register's clock against its data by up to about 0.06 ns. This pass reads the routed database
# at the slow corner alone, with its max RC extraction, and gives each capture register whose data
# edge lies more than the aim from its clock one more delay cell, where that brings both edges
# nearer, then routes the new nets.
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
# data together span 1.12 to 1.29 ns at the slow corner, so a register can come no closer than
# 0.56 to 0.64 ns, around the 0.6 ns limit. The aim stays at the limit less 0.15 ns for the
# routes of a rebuild, below every register's floor, so that each one is brought as near the
# middle of its window as one cell allows.
set aim 0.45
set delay_cells {sg13g2_buf_1 0.12 sg13g2_dlygate4sd1_1 0.26 sg13g2_dlygate4sd2_1 0.34}
# a cell's delay is counted at the late derate, so the early data edge moves by less
set early_share [expr {0.95 / 1.05}]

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

set pending {}
foreach clock_pin [all_registers -clock_pins] {
    set register [get_cells -of_objects $clock_pin]
    set name [get_full_name $register]
    if {![regexp {^u_link_rx([0-7])/u_capture\.(rise|fall)_data} $name - link edge]} continue
    set data_pin [get_pins $name/D]
    lassign [edge_mismatch $clock_pin $data_pin [expr {$edge eq "fall"}]] early late
    set worst [expr {max(-$early, $late)}]
    if {$worst <= $aim} continue
    set best {}
    foreach {cell delay} $delay_cells {
        set after [expr {max(-($early + $delay * $early_share), $late + $delay)}]
        if {$after < $worst} {
            set best $cell
            set worst $after
        }
    }
    puts [format "eco: %s data %+.3f %+.3f ns against its clock, %s" $name $early $late \
        [expr {$best eq "" ? "no cell helps" : $best}]]
    if {$best ne ""} {
        lappend pending [list $name $link $edge $best]
    }
}
puts "eco: [llength $pending] link delay cells"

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
    foreach entry $pending {
        lassign $entry name link edge cell
        set data [[$block findInst $name] findITerm D]
        set input [$data getNet]
        set net [odb::dbNet_create $block "lnk${link}_${edge}_eco_[llength $touched]_out"]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "lnk${link}_${edge}_eco_[llength $touched]"]
        [$delay findITerm A] connect $input
        $data disconnect
        $data connect $net
        [$delay findITerm X] connect $net
        $delay setLocation {*}[[$data getInst] getLocation]
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        lappend touched $input
    }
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
