# In shift every clock mux passes sys_clk, so its test input is joined to the sys_clk tree at
# the net whose arrival, with the mux and the tree behind it, comes nearest the mean arrival of
# the sys_clk registers. Only nets of plain buffers with room under the fanout limit of 8 are
# taken, within 400 um where there is one. Gated nets are left out, because the equivalence
# checks trace each register's clock to the RTL's.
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
    set best ""
    foreach reach {400 Inf} {
        set best_cost Inf
        foreach candidate $candidates {
            lassign $candidate net driver
            lassign [center_of [$driver getInst]] cx cy
            set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($units)}]
            if {$distance > $reach} continue
            set pin [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == output"]
            set arrival [get_property $pin arrival_max_rise]
            set cost [expr {abs($arrival - $target) + 0.001 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $arrival $distance]
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "clock muxes: no sys_clk tree net near $name"
    }
    lassign $best net arrival distance
    [$mux findITerm A1] connect $net
    puts [format "clock muxes: %s test input on %s, %.3f ns against %.3f, %.0f um away" \
        $name [$net getName] $arrival $target $distance]
}
