# One file serves two hooks. Ahead of the floorplan, both tie cells of every metal revision bit
# and their nets are set dont_touch, since the floorplan removes the open cell as dead logic and
# the tie repair replaces the driving one by a new cell at its load. Ahead of detailed placement,
# once the load has its place, each pair is placed fixed side by side on the legal spot nearest
# the load, so that a metal-only change can move the bit.

set block [ord::get_db_block]
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_regfile\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit kind]} {
        dict set pairs $bit $kind $inst
    }
}
if {[dict size $pairs] != 4 || [llength [concat {*}[dict values $pairs]]] != 16} {
    error "revision: [llength [concat {*}[dict values $pairs]]] tie cells found, not 4 pairs"
}

proc revision_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# floorplan: hold the pairs
if {[llength [$block getRows]] == 0} {
    dict for {bit pair} $pairs {
        dict for {kind inst} $pair {
            $inst setDoNotTouch 1
            set net [[revision_output $inst] getNet]
            if {$net eq "NULL"} {
                error "revision: bit $bit tie-$kind drives no net"
            }
            $net setDoNotTouch 1
        }
    }
    puts "revision: [dict size $pairs] tie pairs held"
    return
}

# rows and the fixed cells that stand on them
set units [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    set site [[$row getSite] getWidth]
}
set origin [[$block getCoreArea] xMin]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

dict for {bit pair} $pairs {
    set used {}
    dict for {kind inst} $pair {
        set loads [lmap iterm [[[revision_output $inst] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {[llength $loads] > 0} {
            lappend used $kind
            set load [[lindex $loads 0] getInst]
        }
    }
    if {[llength $used] != 1} {
        error "revision: bit $bit has [llength $used] driving tie cells"
    }
    set first [dict get $pair $used]
    set second [dict get $pair [expr {$used eq "high" ? "low" : "high"}]]
    set width [expr {[[$first getMaster] getWidth] + [[$second getMaster] getWidth]}]
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # nearest spot for both cells on one row, clear of fixed cells
    set best {}
    set best_distance inf
    foreach row $rows {
        lassign $row left bottom right top orient
        if {abs(($bottom + $top) / 2 - $y) > 20 * $units} continue
        set free [list [list $left $right]]
        foreach cell $fixed {
            lassign $cell cell_left cell_bottom cell_right cell_top
            if {$cell_bottom >= $top || $cell_top <= $bottom} continue
            set next {}
            foreach span $free {
                lassign $span span_left span_right
                if {$cell_right <= $span_left || $cell_left >= $span_right} {
                    lappend next $span
                    continue
                }
                if {$cell_left > $span_left} {
                    lappend next [list $span_left $cell_left]
                }
                if {$cell_right < $span_right} {
                    lappend next [list $cell_right $span_right]
                }
            }
            set free $next
        }
        foreach span $free {
            lassign $span span_left span_right
            set low [expr {$origin + int(ceil(($span_left - $origin) / double($site))) * $site}]
            set high [expr {$origin + int(floor(($span_right - $width - $origin) / double($site))) * $site}]
            if {$high < $low} continue
            set want [expr {$origin + round(($x - $width / 2 - $origin) / double($site)) * $site}]
            set corner [expr {min(max($want, $low), $high)}]
            set distance [expr {hypot($corner + $width / 2 - $x, ($bottom + $top) / 2 - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $corner $bottom $orient]
            }
        }
    }
    if {$best eq ""} {
        error "revision: no spot for bit $bit near [$load getName]"
    }
    lassign $best corner bottom orient
    foreach inst [list $first $second] {
        $inst setOrient $orient
        $inst setLocation $corner $bottom
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set corner [expr {$corner + [[$inst getMaster] getWidth]}]
    }
    puts [format "revision: bit %d tie-%s drives %s, both cells at (%.2f, %.2f) um, %.2f um from its load" \
        $bit $used [$load getName] [expr {[lindex $best 0] / double($units)}] [expr {$bottom / double($units)}] \
        [expr {$best_distance / double($units)}]]
}
