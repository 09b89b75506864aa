read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
    puts "Error: no macro $::env(DESIGN) in $::env(LEF)"
    exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# bond pad centres by net, from the pad list
set stream [open $::env(PADS)]
set bonds {}
foreach line [split [read $stream] \n] {
    if {[regexp {die ([0-9.]+) x ([0-9.]+)} $line -> die_width die_height]} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 9 || [lindex $fields 0] eq "instance"} {
        continue
    }
    lassign $fields instance cell net edge pad_x pad_y orientation bond_x bond_y
    dict lappend bonds $net [list $bond_x $bond_y]
}
close $stream
if {![dict size $bonds]} {
    puts "Error: no bond pads in $::env(PADS)"
    exit 1
}

set faults 0
proc fault {message} {
    puts "fault: $message"
    incr ::faults
}

set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
if {abs($width - $die_width) > 0.01 || abs($height - $die_height) > 0.01} {
    fault "macro is $width x $height um, the die $die_width x $die_height"
}

# every pin shape on a bond pad of its own net, and every bond pad covered
set covered 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set places [expr {[dict exists $bonds $name] ? [dict get $bonds $name] : {}}]
    if {![llength $places]} {
        fault "pin $name has no bond pad"
        continue
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            set match [lsearch -exact -index 0 [lmap place $places {
                list [expr {abs([lindex $place 0] - $x) < 0.01 && abs([lindex $place 1] - $y) < 0.01}]
            }] 1]
            if {$match < 0} {
                fault [format "pin %s has a shape at %.2f %.2f, off its bond pads" $name $x $y]
            } else {
                dict set found $match 1
            }
        }
    }
    if {[dict size $found] != [llength $places]} {
        fault "pin $name covers [dict size $found] of its [llength $places] bond pads"
    }
    incr covered [dict size $found]
    dict unset bonds $name
}
foreach net [dict keys $bonds] {
    fault "bond pad of $net has no pin"
}

puts "handoff: [llength [$master getMTerms]] pins on $covered bond pads, $faults faults"
exit [expr {$faults > 0}]
