# Link capture branches. The input pads delay a falling edge about 0.6 ns more than a rising
# one, on the clock and on the data alike, so the falling-edge capture registers, which take the
# falling pad edge, came 0.7 ns after the rest of their receiver. Each falling-edge branch is
# therefore taken straight from its clock mux. The data delays follow at global routing.
set block [ord::get_db_block]

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "link capture: [$net getName] has no driver"
    }
    return $driver
}

proc clock_input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "link capture: [$inst getName] has no input"
}

for {set link 0} {$link < 8} {incr link} {
    set mux [$block findInst "u_lnk_clk_mux_$link.u_mux"]
    set root [[$mux findITerm X] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        # tie cells made for the scan flops carry the flops' names too
        if {[$inst findITerm CLK] eq "NULL"} continue
        if {[string match "u_link_rx$link/u_capture.fall_data*" $name]} {
            # the inverter that clocks it, and the nets from the mux down to that inverter
            set inverter [[driver_of [[$inst findITerm CLK] getNet]] getInst]
            set path {}
            set polarity {}
            set net [[clock_input_of $inverter] getNet]
            while {$net ne $root} {
                set path [linsert $path 0 $net]
                set net [[clock_input_of [[driver_of $net] getInst]] getNet]
            }
            # the net nearest the mux with the polarity of the inverter's input
            set inverted 0
            set target $root
            foreach net $path {
                incr inverted [string match {*inv*} [[[[driver_of $net] getInst] getMaster] getName]]
                lappend polarity [list $net [expr {$inverted % 2}]]
            }
            if {$inverted % 2} {
                set target [lindex [lsearch -inline -index 1 $polarity 1] 0]
            }
            # an inverter shared with a register already seen hangs from the mux already
            if {[llength $path]} {
                set input [clock_input_of $inverter]
                $input disconnect
                $input connect $target
                incr moved
            }
        }
    }
    puts "link capture: link $link, $moved falling-edge branches taken from the mux"
}
