set failures 0

proc fail {message} {
    puts "check FAIL: $message"
    incr ::failures
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# constraints that name nothing: each query of the SDC must find something
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename checked_$query $query
}

# unconstrained endpoints
set report [file rootname $::env(DATABASE)].[file rootname [file tail $::env(CHECK_SDC)]].setup.txt
check_setup -verbose -unconstrained_endpoints > $report
# a forwarded clock's output port is the source of a generated clock and has no requirement of its own
set clock_ports {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
}
set unconstrained 0
foreach line [split [read [set channel [open $report]]] "\n"] {
    if {[regexp {^\s+(\S+)} $line -> endpoint] && $endpoint ni $clock_ports} {
        incr unconstrained
    }
}
close $channel
if {$unconstrained} {
    fail "$unconstrained unconstrained endpoints, listed in $report"
}

# macros: placed, inside the core, on the grid, apart from each other, in a legal orientation
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set location [$inst getLocation]
    if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    set allowed {R0}
    if {[$master getSymmetryX]} {
        lappend allowed MX
    }
    if {[$master getSymmetryY]} {
        lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
        lappend allowed R180
    }
    if {[$master getSymmetryR90]} {
        lappend allowed R90 MXR90 MYR90 R270
    }
    if {[$inst getOrient] ni $allowed} {
        fail "macro $name has orientation [$inst getOrient], which its master does not allow"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set halo [expr {round($::env(CHECK_HALO) * $units)}]
        set keep [$inst getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            fail "row [$row getName] enters the keep-out of [$inst getName]"
            break
        }
    }
}

# supplies: every supply pin on a net, and each net's grid whole
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "  unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open} {
    fail "$open supply pins on no net"
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no supply net $net"
    } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid of $net: $message"
    }
}

puts "check [file tail $::env(DATABASE)] ($::env(CHECK_STAGE), [file tail $::env(CHECK_SDC)]):\
 [llength $macros] macros, $failures failures"
if {$failures} {
    exit 1
}
