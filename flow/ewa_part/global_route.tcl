# layer adjustments
# Metal2 and Metal3 keep room for pin access where cells stand. The keep-outs round the
# memories and the margins hold no cells, so the same reserve there only pushed the wires
# that pass the memories' ends into overflow. Every layer takes the small cut of the upper
# layers, and the rows take the rest on top.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set_global_routing_layer_adjustment Metal2-Metal5 0.15
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
dict for {span heights} $spans {
    lassign $span x1 x2
    set heights [lsort -integer -index 0 $heights]
    lassign [lindex $heights 0] y1 y2
    foreach height [concat [lrange $heights 1 end] {{{} {}}}] {
        lassign $height low high
        if {$low ne "" && $low <= $y2} {
            set y2 $high
            continue
        }
        set area [list [expr {$x1 / $units}] [expr {$y1 / $units}] [expr {$x2 / $units}] [expr {$y2 / $units}]]
        # 0.85 left by the layer cut, so Metal2 ends at 0.65 and Metal3 at 0.5
        set_global_routing_region_adjustment $area -layer Metal2 -adjustment 0.59
        set_global_routing_region_adjustment $area -layer Metal3 -adjustment 0.41
        puts "routing reserve on rows $area"
        set y1 $low
        set y2 $high
    }
}

# Antenna diodes at the inputs and at every cell that they drive, because the top's wires reach
# these pins through an abstract, and a diode at the pin alone joins those cells only on a higher
# metal. The memories' views carry no area of their own wire, so their inputs take one too.
source $::env(ANTENNA_DIODES_TCL)
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    antenna_diode $net "antenna_[$bterm getName]" [$bterm getBBox]
    incr count [expr {1 + [antenna_cell_inputs $net]}]
}
puts "antenna diodes at inputs and their cells: $count"
puts "antenna diodes at memory inputs: [antenna_macro_inputs RM_IHPSG13_*]"
global_connect
detailed_placement
check_placement -verbose
