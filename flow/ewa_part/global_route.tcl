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

# Antenna diodes at the inputs, because the top's wires reach these pins through an abstract
# that carries no antenna values, and the checks at either level would miss them.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set name "antenna_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}
puts "antenna diodes at $count inputs"
global_connect
detailed_placement
check_placement -verbose
