read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# a legal copy in memory: global placement leaves some cells over the macros
detailed_placement

# global route
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05
global_route -allow_congestion -critical_nets_percentage 0 -verbose \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# tracks of one direction between two coordinates
proc tracks {direction low high} {
    set count 0
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $layer]
        if {[$layer getDirection] ne $direction} continue
        set grid [[ord::get_db_block] findTrackGrid $layer]
        set lines [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
        foreach line $lines {
            if {$line > $low && $line < $high} {
                incr count
            }
        }
    }
    return $count
}

# nets with a guide of the channel's direction that covers the cut at along, inside the channel
proc crossing {direction along low high} {
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getDirection] ne $direction} continue
            set box [$guide getBox]
            if {$direction eq "HORIZONTAL"} {
                set inside [expr {[$box xMin] <= $along && [$box xMax] >= $along && [$box yMax] > $low && [$box yMin] < $high}]
            } else {
                set inside [expr {[$box yMin] <= $along && [$box yMax] >= $along && [$box xMax] > $low && [$box xMin] < $high}]
            }
            if {$inside} {
                incr nets
                break
            }
        }
    }
    return $nets
}

set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ewa_part"} { set inst } else continue
}]]
lassign $partitions part0 part1 part2 part3
# the nets that cross each channel every 50 um along it, against the tracks that it holds
set step [expr {50 * $units}]
foreach {name lower upper} [list P0/P1 $part1 $part0 P1/P2 $part1 $part2 P2/P3 $part2 $part3] {
    lassign [box_of $lower] ax0 ay0 ax1 ay1
    lassign [box_of $upper] bx0 by0 bx1 by1
    if {$name eq "P0/P1"} {
        set direction HORIZONTAL
        set low $ay1
        set high $by0
        set from [expr {max($ax0, $bx0)}]
        set to [expr {min($ax1, $bx1)}]
    } else {
        set direction VERTICAL
        set low $ax1
        set high $bx0
        set from [expr {max($ay0, $by0)}]
        set to [expr {min($ay1, $by1)}]
    }
    set capacity [tracks $direction $low $high]
    set worst 0
    set worst_at $from
    for {set along [expr {$from + $step / 2}]} {$along < $to} {incr along $step} {
        set nets [crossing $direction $along $low $high]
        if {$nets > $worst} {
            set worst $nets
            set worst_at $along
        }
    }
    puts [format "channel %s: %.1f um wide, %d tracks, at most %d nets across (at %.0f um), %.0f%%" \
        $name [expr {($high - $low) / double($units)}] $capacity $worst [expr {$worst_at / double($units)}] \
        [expr {100.0 * $worst / $capacity}]]
}
