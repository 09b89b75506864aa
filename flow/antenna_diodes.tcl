# Antenna diodes beside pins whose views carry no antenna area of their own wire, or whose
# wire reaches its driver only on a higher metal. Each diode stands next to its pin, so that
# the router joins it on the lowest layers, and detailed placement takes it to a free site.
proc antenna_diode {net name box} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - $height) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    set inst [odb::dbInst_create $block $master [regsub -all {[^A-Za-z0-9_]} $name _]]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# a net tied to a constant joins its tie cell on Metal1
proc antenna_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# every input of the macros named by pattern that a signal drives
proc antenna_macro_inputs {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[$net getSigType] ni {SIGNAL CLOCK} || [antenna_tied $net]} continue
            antenna_diode $net "antenna_[$inst getName]_[[$iterm getMTerm] getName]" [$iterm getBBox]
            incr count
        }
    }
    return $count
}

# every cell input on a net, diodes and macros left out
proc antenna_cell_inputs {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
        antenna_diode $net "antenna_[$inst getName]_[[$iterm getMTerm] getName]" [$iterm getBBox]
        incr count
    }
    return $count
}
