# In shift every clock mux passes sys_clk, so its test input is joined to the sys_clk tree at
# the net whose arrival, with the mux and the tree behind it, comes nearest the mean arrival of
# the sys_clk registers. Only nets of plain buffers with room under the fanout limit of 8 are
# taken. Gated nets are left out, because the equivalence checks trace each register's clock to
# the RTL's. A buffer of its own, placed at the chosen net's driver, drives the wire to the mux:
# hung straight on a leaf 320 um away, the wire took that leaf's other registers to a 226 ps slew,
# and the nets within 400 um of link 7's mux came 1.1 ns late for it, which broke the shift
# mode's port skew (run 12).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# nets of the sys_clk tree at even polarity, with the driving pin
set root [$block findNet $::top_mux_test_net]
set candidates {}
set queue [list [list $root 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$inverted ^ [string match {sg13g2_inv_*} $master]}]]
            }
        }
    }
    if {!$inverted && $loads < 8 && $net ne $root} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend candidates [list $net $iterm]
            }
        }
    }
}

# One feed buffer a chosen net, its delay and that of the wire that it drives (from the arrivals
# at the muxes in run 12), and how far from the target an arrival may land. The feed toggles
# with sys_clk in every mode: eleven sg13g2_buf_8 feeds of 0.5 to 2.7 mm, chosen by arrival
# alone, drew 0.30 mW between spills, and 0.21 mW when the nearest net within 0.3 ns was taken
# (run 12). So the feed is a smaller buffer and the tolerance 0.5 ns: a mux 1.1 ns late took
# the shift mode's port skew to 1.43 ns against 1.2, about 0.35 ns above its lateness. A clock
# gate in the feed, opened by the mux's select, took the feed's power away, but the sign-off
# command's equivalence checks then found 2,124 registers' clocks to differ from the RTL's.
set ::top_mux_feed_cell sg13g2_buf_4
set ::top_mux_feed_delay 0.15
set ::top_mux_feed_wire 0.00018
set ::top_mux_feed_tolerance 0.5
set ::top_mux_feeds_taken [dict create]

set sys_arrivals [lmap pin [all_registers -clock_pins -rise_clock sys_clk] {
    get_property $pin arrival_max_rise
}]
set sys_mean [mean $sys_arrivals]
puts [format "clock muxes: sys_clk registers at %.3f ns on average, %d candidate nets" $sys_mean [llength $candidates]]

foreach name $::top_clock_muxes {
    set mux [$block findInst $name]
    set clock [lindex [get_property [get_pins $name/A0] clocks] 0]
    set mux_arrival [get_property [get_pins $name/A0] arrival_max_rise]
    set behind [lmap pin [all_registers -clock_pins -rise_clock $clock] { get_property $pin arrival_max_rise }]
    set target [expr {$sys_mean - ([mean $behind] - $mux_arrival)}]
    lassign [center_of $mux] x y
    # the nearest net whose arrival, with the feed and its wire, lands within the tolerance of the
    # target; failing that, the net that comes nearest the target
    set best ""
    set best_cost Inf
    set near ""
    set near_distance Inf
    foreach candidate $candidates {
        lassign $candidate net driver
        if {[dict exists $::top_mux_feeds_taken [$net getName]]} continue
        lassign [center_of [$driver getInst]] cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($units)}]
        set pin [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == output"]
        set arrival [get_property $pin arrival_max_rise]
        set error [expr {abs($arrival + $::top_mux_feed_delay + $::top_mux_feed_wire * $distance - $target)}]
        if {$error < $best_cost} {
            set best_cost $error
            set best [list $net $arrival $distance $driver]
        }
        if {$error <= $::top_mux_feed_tolerance && $distance < $near_distance} {
            set near_distance $distance
            set near [list $net $arrival $distance $driver]
        }
    }
    if {$near ne ""} {
        set best $near
    }
    if {$best eq ""} {
        error "clock muxes: no sys_clk tree net for $name"
    }
    lassign $best net arrival distance driver
    dict set ::top_mux_feeds_taken [$net getName] 1
    set feed_name "clock_mux_feed_[llength [dict keys $::top_mux_feeds_taken]]"
    set feed_net [odb::dbNet_create $block "${feed_name}_net"]
    $feed_net setSigType CLOCK
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::top_mux_feed_cell] $feed_name]
    [$feed findITerm A] connect $net
    [$feed findITerm X] connect $feed_net
    [$mux findITerm A1] connect $feed_net
    $feed setLocation {*}[[$driver getInst] getLocation]
    $feed setPlacementStatus PLACED
    puts [format "clock muxes: %s test input fed from %s at %.3f ns for %.3f, %.0f um away" \
        $name [$net getName] $arrival $target $distance]
}
global_connect
estimate_parasitics -placement
foreach name $::top_clock_muxes {
    puts [format "clock muxes: %s test input at %.3f ns" $name [get_property [get_pins $name/A1] arrival_max_rise]]
}
