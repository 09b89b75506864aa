namespace eval top_scan {
    variable pairs {
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    }
    variable chains 4
}

proc top_scan::pin_net {block inst_name pin} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "scan: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${inst_name}_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# moves a pin from its net (a tie or the pad's net) to another, and removes a tie left driving nothing
proc top_scan::reconnect {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old eq "NULL" || $old eq $net} {
        return
    }
    set loads [lmap other [$old getITerms] { if {[$other isInputSignal]} { set other } else continue }]
    if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
        foreach other [$old getITerms] {
            set driver [$other getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old
    }
}

proc top_scan::flops {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc top_scan::swap {} {
    variable pairs
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [pin_net $block u_pad_scan_en p2c]

    set plain [lmap inst [$block getInsts] {
        if {[dict exists $pairs [[$inst getMaster] getName]]} { set inst } else continue
    }]
    foreach inst $plain {
        set name [$inst getName]
        set master [$db findMaster [dict get $pairs [[$inst getMaster] getName]]]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block $master $name]
        dict for {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        # until stitched, the scan input repeats the data input
        [$inst findITerm SCD] connect [dict get $connections D]
        $inst setDoNotTouch $dont_touch
    }
    puts "scan: [llength $plain] flops swapped for scan flops"
}

proc top_scan::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop whose output goes only to the data pin of one other flop may be a synchroniser's first
# stage. It never ends the top's part of a chain, since the partition would take an unsettled value.
proc top_scan::may_end {inst} {
    if {[string match -nocase *sync* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    expr {!([llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D")}
}

# nearest neighbour from a start point
proc top_scan::order {flops start} {
    set left [lmap inst $flops { list $inst {*}[center $inst] }]
    lassign $start x y
    set ordered {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend ordered $inst
        set left [lreplace $left $best $best]
    }
    return $ordered
}

proc top_scan::stitch {} {
    variable chains
    set block [ord::get_db_block]

    # Chain i takes a quarter of the top's flops, by x, which puts each quarter on the side of its
    # partition, and then both chains of partition i. Falling-edge flops lead each chain, because a
    # rising-edge flop ahead of one would lose its captured value at the first shift.
    set located [lsort -integer -index 1 [lmap inst [flops $block] { list $inst [lindex [center $inst] 0] }]]
    set count [llength $located]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lmap entry [lrange $located $first $last] { lindex $entry 0 }]
        set falling [lmap inst $members { if {[regexp {\$_S?DFFE?_N} [$inst getName]]} { set inst } else continue }]
        set rising [lmap inst $members { if {$inst ni $falling} { set inst } else continue }]

        set pad [$block findInst "u_pad_scan_in_$chain"]
        set ordered [order $falling [center $pad]]
        set from [expr {[llength $ordered] ? [center [lindex $ordered end]] : [center $pad]}]
        lappend ordered {*}[order $rising $from]

        # The flop ahead of the partition's scan_in must be clocked from the partition's own
        # sys_clk net: a flop of another clock there is a crossing into the partition.
        set part [$block findInst "u_part$chain"]
        set part_clock [[$part findITerm sys_clk] getNet]
        for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
            set inst [lindex $ordered $index]
            if {[may_end $inst] && [[$inst findITerm CLK] getNet] eq $part_clock} break
        }
        if {$index < [llength $falling]} {
            error "scan: chain $chain has no rising-edge flop on the partition's clock net that may end the top's part"
        }
        set tail [lindex $ordered $index]
        set ordered [linsert [lreplace $ordered $index $index] end $tail]

        # top flops, then the partition's two chains, then the pad
        set previous [pin_net $block "u_pad_scan_in_$chain" p2c]
        foreach inst $ordered {
            reconnect [$inst findITerm SCD] $previous
            set previous [pin_net $block [$inst getName] Q]
        }
        reconnect [$part findITerm "scan_in\[0\]"] $previous
        reconnect [$part findITerm "scan_in\[1\]"] [pin_net $block "u_part$chain" "scan_out\[0\]"]
        reconnect [[$block findInst "u_pad_scan_out_$chain"] findITerm c2p] [pin_net $block "u_part$chain" "scan_out\[1\]"]
        puts "scan: chain $chain holds [llength $ordered] top flops ([llength $falling] on the falling edge) ahead of u_part$chain, the last [$tail getName]"
    }
}

# One file serves two hooks: the flops are swapped after the floorplan, ahead of the power grid,
# and the chains are stitched once global placement has given every flop a location.
if {[llength [top_scan::flops [ord::get_db_block]]] == 0} {
    top_scan::swap
} else {
    top_scan::stitch
    global_connect
}
