# Link capture data delays. The input pads delay a falling data edge about 0.6 ns more than a
# rising one, and a rising data edge reached the capture registers 0.8 to 1.1 ns before their
# clock. Each capture register gets delay cells on its data until the middle of its data window
# lies near the middle of its clock window at the slow corner, with on-chip variation, so that
# both edges sit as far inside the 0.6 ns mismatch as they can at slow and fast. This is done on
# the global routes: on placement wires the offset came out 0 to 0.35 ns off the extracted one.
set block [ord::get_db_block]
set ::top_half_period 10.0

# delay cells, with their mean delay at the slow corner as a routed layout gives it, and a
# small buffer for the last step
set delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.34 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_1 0.12}
set tolerance 0.07
# The extracted layout puts the clock 0 to 0.27 ns earlier against the data on the west links and
# up to 0.06 ns later on the south ones than the global routes do, so the data are aimed 0.1 ns
# ahead of the clock.
set aim 0.1

# one delay cell ahead of a data pin
proc delay_data {block data master name} {
    set net [odb::dbNet_create $block "${name}_out"]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$delay findITerm A] connect [$data getNet]
    $data disconnect
    $data connect $net
    [$delay findITerm X] connect $net
    $delay setLocation {*}[[$data getInst] getLocation]
    $delay setPlacementStatus PLACED
    return $delay
}

# Early and late arrival at a pin from one clock edge, of the given transition, at the slow
# corner. The flow holds the fast corner too, whose early arrivals the timer's own minimum
# would give.
proc slow_arrivals {pin clock clock_edge transition} {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 4 $pin
    set text [sta::redirect_string_end]
    set edge [expr {$clock_edge eq "rise" ? "\\^" : "v"}]
    if {![regexp -line "^\\($clock $edge\\) r (\\S+):(\\S+) f (\\S+):(\\S+)$" $text - rise_early rise_late fall_early fall_late]} {
        error "link capture: no slow arrival at [get_full_name $pin]"
    }
    if {$transition eq "rise"} {
        return [list $rise_early $rise_late]
    }
    return [list $fall_early $fall_late]
}

# Middle of the clock's arrival window at a capture register, from the edge that it captures
# on, less the middle of its data window. As the link clock check reads them, the clock and the
# data each arrive between their early and late derated times, and the data window runs from
# the earlier data edge taken early to the later one taken late. The input delays put each data
# edge between 2 ns and 8 ns after the rising clock edge.
proc capture_offset {clock clock_pin data_pin falling} {
    lassign [slow_arrivals $clock_pin $clock [expr {$falling ? "fall" : "rise"}] rise] clock_early clock_late
    if {$falling} {
        set clock_early [expr {$clock_early - $::top_half_period}]
        set clock_late [expr {$clock_late - $::top_half_period}]
    }
    set data_early {}
    set data_late {}
    foreach transition {rise fall} {
        lassign [slow_arrivals $data_pin $clock rise $transition] early late
        lappend data_early [expr {$early - 2.0}]
        lappend data_late [expr {$late - 8.0}]
    }
    set data_middle [expr {([tcl::mathfunc::min {*}$data_early] + [tcl::mathfunc::max {*}$data_late]) / 2.0}]
    expr {($clock_early + $clock_late) / 2.0 - $data_middle}
}

# capture registers with their clock and data pins
set captures {}
foreach clock_pin [all_registers -clock_pins] {
    set register [get_cells -of_objects $clock_pin]
    set name [get_full_name $register]
    if {![regexp {^u_link_rx([0-7])/u_capture\.(rise|fall)_data} $name - link edge]} continue
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[string match */D [get_full_name $pin]]} {
            lappend captures [list $name $link $edge $clock_pin $pin]
        }
    }
}

# rounds of one cell for each register that is still off, each timed on its own routes
set added {}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -global_routing
    set pending {}
    foreach capture $captures {
        lassign $capture name link edge clock_pin data_pin
        set offset [capture_offset lnk_clk$link $clock_pin $data_pin [expr {$edge eq "fall"}]]
        foreach {cell delay} $delay_cells {
            if {$offset > $aim + $tolerance && $delay <= $offset - $aim + $tolerance} {
                lappend pending [list $name $link $edge $cell]
                break
            }
        }
    }
    if {![llength $pending]} {
        break
    }
    global_route -start_incremental
    foreach entry $pending {
        lassign $entry name link edge cell
        set data [[$block findInst $name] findITerm D]
        lappend added [delay_data $block $data $cell "lnk${link}_${edge}_delay_[llength $added]"]
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    puts "link capture: round $round, [llength $pending] delay cells"
}
foreach cell $added {
    $cell setDoNotTouch 1
}

estimate_parasitics -global_routing
foreach capture $captures {
    lassign $capture name link edge clock_pin data_pin
    puts [format "link capture: %s %s offset %.3f ns" $name $edge [capture_offset lnk_clk$link $clock_pin $data_pin [expr {$edge eq "fall"}]]]
}
