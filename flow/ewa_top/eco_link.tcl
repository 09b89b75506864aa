# The link data delays are set on the global routes, and the extracted layout moves a capture
# register's clock against its data by up to about 0.06 ns. This pass reads the routed database
# at the slow corner, with its max RC extraction, and gives each capture register whose data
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
# The rising and falling data edges of one register lie 0.70 to 0.80 ns apart at the slow corner,
# so no register can come closer than about 0.40 ns. An aim of 0.45 ns keeps about 0.15 ns of the
# 0.6 ns limit for the routes of a rebuild.
set aim 0.45
set delay_cells {sg13g2_buf_1 0.12 sg13g2_dlygate4sd1_1 0.26 sg13g2_dlygate4sd2_1 0.34}

# data edges against the capturing clock edge, as the link clock check measures them
proc edge_mismatch {clock_pin data_pin falling} {
    set clock [get_property $clock_pin arrival_max_rise]
    if {$falling} {
        set clock [expr {$clock - $::half_period}]
    }
    set rise [expr {[get_property $data_pin arrival_max_rise] - $::half_period - 8.0}]
    set fall [expr {[get_property $data_pin arrival_max_fall] - $::half_period - 8.0}]
    list [expr {$rise - $clock}] [expr {$fall - $clock}]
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
        set after [expr {max(-($early + $delay), $late + $delay)}]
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
