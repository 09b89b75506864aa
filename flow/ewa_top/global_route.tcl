# layer adjustments
# The top's rows are sparse, so the platform's small reserve serves them, and the channels
# between the partitions, which carry the merge and link interfaces at up to about 90 nets and
# hold no cells, keep nearly all their tracks.
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# Antenna diodes beside each partition input and each cell that a partition output drives. The
# abstract carries no area of the partition's own wire, and that wire joins a pin's driver or
# diode inside the partition only on a higher metal. The bucket banks' views carry no area of
# their own wire either, so their inputs take one too.
source $::env(ANTENNA_DIODES_TCL)
set block [ord::get_db_block]
set count 0
set pin_diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ewa_part"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [antenna_tied $net]} continue
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "INPUT"} {
            set diode [antenna_diode $net "antenna_[$inst getName]_[[$iterm getMTerm] getName]" [$iterm getBBox]]
            lappend pin_diodes $diode [$iterm getBBox]
            incr count
        } elseif {$direction eq "OUTPUT"} {
            incr count [antenna_cell_inputs $net]
        }
    }
}
puts "antenna diodes at the partitions' pins and the cells that they drive: $count"
puts "antenna diodes at memory inputs: [antenna_macro_inputs RM_IHPSG13_*]"
global_connect
detailed_placement

# A partition pin that faces a channel has no row beside it, so its diode lands far off, where
# it protects nothing and lengthens the net. The partition's own diodes at the pin and at each
# cell behind it serve those pins.
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach {diode pin} $pin_diodes {
    set box [$diode getBBox]
    set gap_x [expr {max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax], 0)}]
    set gap_y [expr {max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax], 0)}]
    if {$gap_x + $gap_y > $reach} {
        odb::dbInst_destroy $diode
        incr removed
    }
}
puts "antenna diodes removed from partition pins without a row within 20 um: $removed"
check_placement -verbose
