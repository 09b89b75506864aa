read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::started [clock milliseconds]
set ::last $::started

# one line a step into the log, with its wall time in seconds
proc step_time {step} {
    set now [clock milliseconds]
    puts [format "eco: step %-22s %7.1f s" $step [expr {($now - $::last) / 1000.0}]]
    set ::last $now
}

proc refuse {line message} {
    if {$line ne ""} {
        set message "line $line: $message"
    }
    puts "eco: refused: $message"
    exit 1
}

# the cells before any edit
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set base_nets [dict create]
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}
set ties $::env(ECO_TIE_CELLS)
set spare $::env(ECO_SPARE_PATTERN)

proc free_cell {inst} {
    expr {[string match $::spare [$inst getName]] || [lsearch -exact $::ties [[$inst getMaster] getName]] >= 0}
}

# a net that a spare or tie cell is on
proc free_net {net} {
    foreach iterm [$net getITerms] {
        if {[free_cell [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# patch lines: number, words; the form of every line is checked before routing opens
set arguments {create_net 1 connect 3 disconnect 2 move_loads 4 rename 2}
set edits {}
set number 0
set patch [open $::env(ECO_PATCH)]
while {[gets $patch text] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $text "#"] 0]]
    if {[llength $words] == 0} {
        continue
    }
    set command [lindex $words 0]
    if {![dict exists $arguments $command]} {
        refuse $number "'$command' is no connection edit; a metal-only patch adds, removes, moves and resizes no cell"
    }
    if {[llength $words] != [dict get $arguments $command] + 1} {
        refuse $number "$command takes [dict get $arguments $command] words"
    }
    lappend edits [list $number {*}$words]
}
close $patch
puts "eco: [llength $edits] edits in $::env(ECO_PATCH)"
step_time read

proc find_pin {line name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        refuse $line "no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        refuse $line "cell $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        refuse $line "$name/$pin is a supply pin"
    }

    # spares and the revision ties are held from repair, and an ECO may rewire them
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
    return $iterm
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
step_time global_route_start

# edits
set touched [dict create]
set pins {}
foreach edit $edits {
    set words [lassign $edit line command]
    switch $command {
        create_net {
            lassign $words name
            if {[$block findNet $name] ne "NULL"} {
                refuse $line "net $name exists"
            }
            odb::dbNet_create $block $name
        }
        connect {
            lassign $words name pin net_name
            set iterm [find_pin $line $name $pin]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                refuse $line "no net $net_name"
            }
            if {[$net isSpecial]} {
                refuse $line "$net_name is a supply net"
            }
            if {[$iterm getNet] ne "NULL"} {
                refuse $line "$name/$pin is on [[$iterm getNet] getName]; disconnect it first"
            }
            # an existing cell may only join an existing net or a spare's or tie's net
            if {![free_cell [$iterm getInst]] && ![dict exists $base_nets $net_name] && ![free_net $net]} {
                refuse $line "$name is no spare or tie cell, and $net_name is a new net on no spare or tie"
            }
            $iterm connect $net
            touch $net
            lappend pins $iterm
        }
        disconnect {
            lassign $words name pin
            set iterm [find_pin $line $name $pin]
            if {[$iterm getNet] eq "NULL"} {
                refuse $line "$name/$pin is on no net"
            }
            touch [$iterm getNet]
            $iterm disconnect
            lappend pins $iterm
        }
        move_loads {
            lassign $words from_name from_pin to_name to_pin
            set from [find_pin $line $from_name $from_pin]
            set to [find_pin $line $to_name $to_pin]
            foreach iterm [list $from $to] {
                if {[$iterm getIoType] ne "OUTPUT"} {
                    refuse $line "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no output"
                }
                if {[$iterm getNet] eq "NULL"} {
                    refuse $line "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
                }
            }
            set from_net [$from getNet]
            set to_net [$to getNet]
            if {$from_net eq $to_net} {
                refuse $line "both pins are on [$from_net getName]"
            }
            if {[llength [$from_net getBTerms]] > 0} {
                refuse $line "[$from_net getName] reaches a port"
            }
            foreach iterm [$from_net getITerms] {
                if {$iterm ne $from} {
                    $iterm disconnect
                    $iterm connect $to_net
                    lappend pins $iterm
                }
            }
            touch $from_net
            touch $to_net
        }
        rename {
            lassign $words name new_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                refuse $line "no cell $name"
            }
            if {[$block findInst $new_name] ne "NULL"} {
                refuse $line "cell $new_name exists"
            }
            $inst rename $new_name
            dict set cells $new_name [dict get $cells $name]
            dict unset cells $name
        }
    }
}

# every rewired input on a net, every touched net with loads driven exactly once
foreach iterm $pins {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
        refuse {} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open"
    }
}
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        refuse {} "net $name has $drivers drivers and $loads loads"
    }
}
step_time edits

# wires of every touched net
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: reroute $name ([llength [$net getITerms]] pins)"
}
puts "eco: nets rerouted [dict size $touched]"

global_route -end_incremental
step_time global_route_end

set drc_report $::env(ECO_DIR)/route_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1 -output_drc $drc_report {*}$::env(ECO_ROUTE_ARGS)
step_time detailed_route

# antennas, repaired in metal alone
set antenna_report $::env(ECO_DIR)/antenna.rpt
set violations [check_antennas -report_file $antenna_report]
puts "eco: antenna violations after route $violations"
if {$violations > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1 -output_drc $drc_report {*}$::env(ECO_ROUTE_ARGS)
    set violations [check_antennas -verbose -report_file $antenna_report]
    puts "eco: antenna violations after repair $violations"
}
step_time antennas
if {$violations > 0} {
    puts "eco: failed: antenna violations remain"
    puts [read [open $antenna_report]]
    exit 1
}

# route faults
set markers 0
if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
}
puts "eco: route violations $markers"
if {$markers > 0} {
    puts "eco: failed: route violations remain, see $drc_report"
    exit 1
}

# no cell added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells $name]} {
        lappend changed "added $name"
    } elseif {[dict get $cells $name] ne $now} {
        lappend changed "changed $name: [dict get $cells $name] to $now"
    }
    dict unset cells $name
}
foreach name [dict keys $cells] {
    lappend changed "removed $name"
}
if {[llength $changed] > 0} {
    puts "eco: failed: [llength $changed] cells changed"
    puts [join [lrange $changed 0 49] \n]
    exit 1
}

global_connect
write_db $::env(OUTPUT)
step_time write
puts [format "eco: total %.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
