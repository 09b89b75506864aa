# pad cells, bond pads and seal ring
set io_length 180
set bond_size 70
set seal_offset 70

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows inside the bond pads and the seal ring
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$bond_size + $seal_offset}]

# pads, at the positions of the pad list (lower or left side of the pad)
set block [ord::get_db_block]
set list [open $::env(TOP_PAD_LIST)]
gets $list
set placed 0
while {[gets $list line] >= 0} {
    lassign [split $line "\t"] edge position name cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "pad list: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "pad list: $name is a [[$inst getMaster] getName], not a $cell"
    }
    place_pad -row IO_[string toupper $edge] -location $position $name
    incr placed
}
close $list
set pads [lmap inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { set inst } else continue
}]
if {$placed != [llength $pads]} {
    error "pad list: $placed pads placed, the netlist holds [llength $pads]"
}

# corners and fillers
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# bond pads over the outer end of each pad; place_bondpad already gives each port its pin on
# the bond pad, so place_io_terminals is left out: a second pin on the pad cell breaks the router.
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_size}]]
remove_io_rows
