# Clock gates go next to the clock pin, so that the free part of the tree is only the short
# stub from the pin to the gates and the branch of the registers that run between spills.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::env(HALO) * $units)}]

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(GATE_CELL)} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    error "clock gates: no instance of $::env(GATE_CELL)"
}

set bterm [$block findBTerm $::env(CLOCK_PORT)]
if {$bterm eq "NULL"} {
    error "clock gates: no port $::env(CLOCK_PORT)"
}
set pin [$bterm getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

# rows from the one nearest the pin, skipping those that a memory's keep-out covers
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set width 0
foreach gate $gates {
    incr width [[$gate getMaster] getWidth]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $pin_y)}] [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set placed 0
foreach row [lsort -integer -index 0 $rows] {
    lassign $row distance y1 y2 x1 x2
    set left [expr {max($x1, $pin_x - $width / 2)}]
    set right [expr {$left + $width}]
    if {$right > $x2} {
        continue
    }
    set free 1
    foreach box $blocked {
        lassign $box bx1 by1 bx2 by2
        if {$left < $bx2 && $right > $bx1 && $y1 < $by2 && $y2 > $by1} {
            set free 0
            break
        }
    }
    if {!$free} {
        continue
    }
    set x $left
    foreach gate $gates {
        $gate setLocation $x $y1
        $gate setPlacementStatus PLACED
        incr x [[$gate getMaster] getWidth]
    }
    set placed 1
    puts [format "clock gates: %d placed at (%.1f, %.1f) um, %.1f um from the pin" [llength $gates] \
        [expr {double($left) / $units}] [expr {double($y1) / $units}] [expr {double($distance) / $units}]]
    break
}
if {!$placed} {
    error "clock gates: no free row near the pin"
}
write_db $::env(DATABASE)
