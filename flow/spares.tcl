# Spare modules for metal-only changes, on the grid that the floorplan planned. Each module is
# placed fixed on two rows, with every input on its own tie-low net, and is kept from every
# repair by dont_touch.

namespace eval spares {
    # lower row, then upper row: name in the module and master
    variable kit {
        {dfrbp_0 sg13g2_dfrbp_1 tielo_0 sg13g2_tielo tiehi_0 sg13g2_tiehi mux2_0 sg13g2_mux2_1}
        {nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
         inv_0 sg13g2_inv_1 inv4_0 sg13g2_inv_4 a21oi_0 sg13g2_a21oi_1 xor2_0 sg13g2_xor2_1
         buf4_0 sg13g2_buf_4}
    }
    variable rows
    variable levels
    variable obstacles {}
    variable channels {}
    variable buckets
    variable bucket
    variable created {}
}

# spans of a row pair where a module's lower left corner may go, clear of the obstacles given
proc spares::spans {level obstacles} {
    variable rows
    variable levels
    variable width
    variable height
    variable gap
    set y [lindex $levels $level]
    set above [lindex $levels $level+1]
    if {$above eq "" || $above != $y + $height / 2} {
        return {}
    }
    set free {}
    foreach lower [dict get $rows $y] {
        foreach upper [dict get $rows $above] {
            set left [expr {max([lindex $lower 0], [lindex $upper 0])}]
            set right [expr {min([lindex $lower 1], [lindex $upper 1])}]
            if {$right > $left} {
                lappend free [list $left $right]
            }
        }
    }
    foreach box $obstacles {
        lassign $box box_left box_bottom box_right box_top
        if {$box_bottom - $gap >= $y + $height || $box_top + $gap <= $y} continue
        set next {}
        foreach span $free {
            lassign $span left right
            if {$box_right + $gap <= $left || $box_left - $gap >= $right} {
                lappend next $span
                continue
            }
            if {$box_left - $gap > $left} {
                lappend next [list $left [expr {$box_left - $gap}]]
            }
            if {$box_right + $gap < $right} {
                lappend next [list [expr {$box_right + $gap}] $right]
            }
        }
        set free $next
    }
    lmap span $free { if {[lindex $span 1] - [lindex $span 0] >= $width} { set span } else continue }
}

# the legal lower left corner whose module centre lies nearest a point, within a box of
# half-widths reach_x and reach_y around it; channels are closed unless opened
proc spares::nearest {x y reach_x reach_y {open 0}} {
    variable levels
    variable width
    variable height
    variable site
    variable origin
    variable obstacles
    variable channels
    set near_obstacles [lmap box [concat $obstacles [expr {$open ? {} : $channels}]] {
        if {[lindex $box 3] < $y - $reach_y - $height || [lindex $box 1] > $y + $reach_y + $height} continue
        set box
    }]
    set best {}
    set best_distance inf
    for {set level 0} {$level < [llength $levels]} {incr level} {
        set centre_y [expr {[lindex $levels $level] + $height / 2}]
        if {abs($centre_y - $y) > $reach_y} continue
        foreach span [spans $level $near_obstacles] {
            lassign $span left right
            set low [expr {$origin + ceil(($left - $origin) / $site) * $site}]
            set high [expr {$origin + floor(($right - $width - $origin) / $site) * $site}]
            if {$high < $low} continue
            set want [expr {$origin + round(($x - $width / 2 - $origin) / $site) * $site}]
            set corner_x [expr {min(max($want, $low), $high)}]
            set centre_x [expr {$corner_x + $width / 2}]
            if {abs($centre_x - $x) > $reach_x} continue
            set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $corner_x [lindex $levels $level]]
            }
        }
    }
    return $best
}

proc spares::distance {x y box} {
    lassign $box left bottom right top
    expr {hypot(max($left - $x, 0, $x - $right), max($bottom - $y, 0, $y - $top))}
}

proc spares::create {name corner_x corner_y} {
    variable kit
    variable rows
    variable height
    variable obstacles
    variable buckets
    variable bucket
    variable width
    variable created
    set block [ord::get_db_block]
    set db [ord::get_db]
    set low [odb::dbNet_create $block "spare_${name}_low"]
    set inputs {}
    set cells 0
    foreach line $kit level {0 1} {
        set y [expr {$corner_y + $level * $height / 2}]
        set orient [lindex [dict get $rows $y] 0 2]
        set x $corner_x
        foreach {part master_name} $line {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master "spare_${name}_$part"]
            $inst setOrient $orient
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus FIRM
            lappend created $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {$master_name eq "sg13g2_tielo"} {
                [$inst findITerm L_LO] connect $low
            }
            set x [expr {$x + [$master getWidth]}]
            incr cells
        }
    }
    foreach iterm $inputs {
        $iterm connect $low
    }
    lappend created $low
    set box [list $corner_x $corner_y [expr {$corner_x + $width}] [expr {$corner_y + $height}]]
    lappend obstacles $box
    dict lappend buckets [list [expr {int($corner_x / $bucket)}] [expr {int($corner_y / $bucket)}]] $box
    return $cells
}

proc spares::place {} {
    variable kit
    variable rows
    variable levels
    variable obstacles
    variable buckets
    variable width
    variable height
    variable site
    variable origin
    variable bucket
    variable gap
    variable channels
    variable created
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]

    # plan: tile size, reach, grid points and keep-outs, in um
    set points {}
    set plan [open $::env(SPARE_PLAN)]
    while {[gets $plan line] >= 0} {
        set fields [lassign $line kind]
        switch -- $kind {
            tile { lassign [lmap value $fields { expr {$value * $units} }] tile_x tile_y }
            reach { set reach [expr {[lindex $fields 0] * $units}] }
            point { lappend points [lassign $fields row column] [list $row $column] }
            keepout { lappend obstacles [lmap value $fields { expr {$value * $units} }] }
            channel { lappend channels [lmap value $fields { expr {$value * $units} }] }
        }
    }
    close $plan
    set points [lmap {position index} $points {
        list {*}$index {*}[lmap value $position { expr {$value * $units} }]
    }]

    # rows by height, with their spans and orientation
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        set site [[$row getSite] getWidth]
        set height [expr {2 * [[$row getSite] getHeight]}]
    }
    set levels [lsort -integer [dict keys $rows]]
    set origin [[$block getCoreArea] xMin]
    set bottom [[$block getCoreArea] yMin]
    set bucket [expr {max($tile_x, $tile_y, $reach)}]

    # module width, the wider of its two rows
    set width 0
    foreach line $kit {
        set line_width 0
        foreach {part master_name} $line {
            incr line_width [[$db findMaster $master_name] getWidth]
        }
        set width [expr {max($width, $line_width)}]
    }
    set gap [expr {2.0 * $units}]

    # placement blockages and fixed cells stand in the way
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # one module a tile, at the legal spot nearest the tile centre
    set buckets [dict create]
    set modules 0
    set cells 0
    set moved 0
    foreach point $points {
        lassign $point row column x y
        set spot [nearest $x $y [expr {$tile_x / 2}] [expr {$tile_y / 2}]]
        if {$spot eq ""} continue
        lassign $spot corner_x corner_y
        if {abs($corner_x + $width / 2 - $x) > $site || abs($corner_y + $height / 2 - $y) > $height} {
            incr moved
        }
        incr cells [create ${row}_$column {*}$spot]
        incr modules
    }
    set grid $modules

    # Reach: samples along every row centre, and a module added nearest any sample out of reach.
    # A logic channel takes modules only where nothing outside it reaches, on its centre line and
    # as far along as still reaches the sample, so that few are needed.
    set step [expr {10.0 * $units}]
    set planned [expr {$reach - $step}]
    set added [dict create]
    set inside 0
    foreach y $levels {
        set centre_y [expr {$y + $height / 4}]
        foreach span [lsort -real -index 0 [dict get $rows $y]] {
            for {set x [expr {[lindex $span 0] + $step / 2}]} {$x < [lindex $span 1]} {set x [expr {$x + $step}]} {
                set near inf
                set bucket_x [expr {int($x / $bucket)}]
                set bucket_y [expr {int($centre_y / $bucket)}]
                foreach dx {-1 0 1} {
                    foreach dy {-1 0 1} {
                        set key [list [expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]]
                        if {![dict exists $buckets $key]} continue
                        foreach box [dict get $buckets $key] {
                            set near [expr {min($near, [distance $x $centre_y $box])}]
                        }
                    }
                }
                if {$near <= $planned} continue
                set spot [nearest $x $centre_y $planned $planned]
                if {$spot eq ""} {
                    foreach channel $channels {
                        lassign $channel left bottom_edge right top_edge
                        if {$x < $left || $x > $right || $centre_y < $bottom_edge || $centre_y > $top_edge} continue
                        set middle [expr {($bottom_edge + $top_edge) / 2}]
                        set across [expr {max(abs($middle - $centre_y) - $height / 2, 0)}]
                        set along [expr {sqrt($planned * $planned - $across * $across) + $width / 2 - $site}]
                        foreach ahead [list $along 0] {
                            set spot [nearest [expr {$x + $ahead}] $middle $planned $height 1]
                            if {$spot ne "" && [distance $x $centre_y [list {*}$spot [expr {[lindex $spot 0] + $width}] [expr {[lindex $spot 1] + $height}]]] <= $planned} break
                            set spot {}
                        }
                        incr inside [expr {$spot ne ""}]
                    }
                }
                if {$spot eq ""} {
                    error "spares: no legal spot within reach of ([expr {$x / $units}], [expr {$centre_y / $units}])"
                }
                set row [expr {int(($centre_y - $bottom) / $tile_y)}]
                set column [expr {int(($x - $origin) / $tile_x)}]
                dict incr added ${row}_$column
                incr cells [create ${row}_${column}_[dict get $added ${row}_$column] {*}$spot]
                incr modules
            }
        }
    }

    # supplies first: a dont_touch cell takes no new connection
    global_connect
    foreach object $created {
        $object setDoNotTouch 1
    }
    set area [expr {$modules * $width * $height / double($units * $units)}]
    puts [format "spares: %d modules (%d on the grid, %d of them moved off their tile centre, %d added for reach, %d of those in a channel), %d cells, %.0f um2, tiles %.2f x %.2f um" \
        $modules $grid $moved [expr {$modules - $grid}] $inside $cells $area [expr {$tile_x / $units}] [expr {$tile_y / $units}]]
}

spares::place
