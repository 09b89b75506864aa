# One file serves two hooks: flops are swapped while the cells are still unplaced (after the
# floorplan, ahead of the power grid, since the swap breaks once the grid stands), and the
# chains are stitched once the first global placement has given every flop a location.

namespace eval scan {
    variable pairs {
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    }
    variable chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 2}]
    variable fanout 8
    variable tree_buffer sg13g2_buf_4
}

proc scan::port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan::output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName].[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc scan::flops {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc scan::swap {} {
    variable pairs
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $block scan_en]

    set plain {}
    foreach inst [$block getInsts] {
        if {[dict exists $pairs [[$inst getMaster] getName]]} {
            lappend plain $inst
        }
    }

    foreach inst $plain {
        set name [$inst getName]
        set master [$db findMaster [dict get $pairs [[$inst getMaster] getName]]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set connections [[$iterm getMTerm] getName] $net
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

# A flop whose output goes only to the data pin of one other flop may be a synchroniser's
# first stage; a chain never ends on one, since its scan output would then carry an
# unsettled value into the next level.
proc scan::may_end_chain {inst} {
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
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        return 0
    }
    return 1
}

proc scan::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine over bands: down one column, up the next, so that both ends lie at the top
proc scan::order {flops band} {
    set located [lmap inst $flops { list $inst {*}[center $inst] }]
    set located [lsort -integer -index 1 $located]
    set half [expr {[llength $located] / 2}]
    set columns [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]]
    set ordered {}
    foreach column $columns direction {down up} {
        set bands {}
        foreach entry $column {
            dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            set flip [expr {!$flip}]
            lappend ordered {*}[lmap entry $row { lindex $entry 0 }]
        }
    }
    return $ordered
}

proc scan::stitch {} {
    variable chains
    set block [ord::get_db_block]
    set band [expr {40 * [$block getDbUnitsPerMicron]}]

    # chains split the flops by x, each ordered within its half
    set located [lmap inst [flops $block] { list $inst [lindex [center $inst] 0] }]
    set located [lsort -integer -index 1 $located]
    set count [llength $located]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [order [lmap entry [lrange $located $first $last] { lindex $entry 0 }] $band]

        # move the nearest flop that may end a chain to the end
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            if {[may_end_chain [lindex $members $index]]} break
        }
        if {$index < 0} {
            error "scan: chain $chain has no flop that may end it"
        }
        set tail [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $tail

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $members {
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [output_net $block [$inst findITerm Q]]
        }

        # the RTL ties scan_out low; the port moves to the last flop's output
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set tied [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous
        if {$tied ne "NULL" && $tied ne $previous} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[llength [lmap other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { set other } else continue
                }]] == 0} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tied getBTerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        puts "scan: chain $chain holds [llength $members] flops, ends on [$tail getName]"
    }
}

# a tree of buffers, each driving at most the fanout of nearby sinks, from the port down
proc scan::enable_tree {} {
    variable fanout
    variable tree_buffer
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $tree_buffer]
    set root [port_net $block scan_en]

    set sinks [lmap iterm [$root getITerms] { list $iterm {*}[center [$iterm getInst]] }]
    set level 0
    set buffers {}
    while {[llength $sinks] > $fanout} {
        # bisect along the longer side, each part a whole number of full groups
        set groups [list $sinks]
        while {[llength [lindex $groups 0]] > $fanout} {
            set split {}
            foreach group $groups {
                set count [llength $group]
                if {$count <= $fanout} {
                    lappend split $group
                    continue
                }
                set xs [lmap entry $group { lindex $entry 1 }]
                set ys [lmap entry $group { lindex $entry 2 }]
                set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
                set group [lsort -integer -index [expr {$wide ? 1 : 2}] $group]
                set leaves [expr {($count + $fanout - 1) / $fanout}]
                set cut [expr {($leaves + 1) / 2 * $fanout}]
                lappend split [lrange $group 0 [expr {$cut - 1}]] [lrange $group $cut end]
            }
            set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $split]
        }

        set next {}
        set index 0
        foreach group $groups {
            set name "scan_en_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            # a net may not share its buffer's name, which a Verilog reader refuses
            set net [odb::dbNet_create $block "scan_en_${level}_$index"]
            set x [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]))}]
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm X] connect $net
            set input [$buffer findITerm A]
            $input connect $root
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            lappend next [list $input $x $y]
            incr index
        }
        set sinks $next
        incr level
    }

    # timing-driven placement strips plain buffers; this tree must stay
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
    }
    puts "scan: scan_en tree of [llength $buffers] buffers in $level levels"
}

if {[llength [scan::flops [ord::get_db_block]]] == 0} {
    scan::swap
} else {
    scan::stitch
    scan::enable_tree
    global_connect
}
