# core outline
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

set channel 30.0
# The link receivers' strips are 130 um deep, so that each receiver (about 26,000 um2 of cells)
# fits beside its own pads at under half density.
set strip 130.0
set halo [expr {$channel / 2}]
set origin [list $core_left $core_bottom]

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc instances_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -index 0 $found] { lindex $entry 1 }
}

# in microns from the lower left corner of the core, down to the routing grid
proc place_at {inst x y orientation origin} {
    lassign $origin core_left core_bottom
    set x [snap [expr {$core_left + $x}] 0.48]
    set y [snap [expr {$core_bottom + $y}] 0.42]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

proc box_of {inst} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }
}

# partitions: P1 in the south-west corner, P0 above it on the west edge, P2 and P3 east of P1
# along the south edge, all R0 with one channel between neighbours
set partitions [instances_of ewa_part]
if {[llength $partitions] != 4} {
    error "floorplan: [llength $partitions] partitions, not 4"
}
lassign $partitions part0 part1 part2 part3
place_at $part1 $strip $strip R0 $origin
lassign [box_of $part1] - - part1_right part1_top
place_at $part0 $strip [expr {$part1_top + $channel - $core_bottom}] R0 $origin
place_at $part2 [expr {$part1_right + $channel - $core_left}] $strip R0 $origin
lassign [box_of $part2] - - part2_right
place_at $part3 [expr {$part2_right + $channel - $core_left}] $strip R0 $origin

# bucket banks: two rows east of the corner where P0, P1 and P2 meet, the lower row mirrored so
# that both rows' pins face the channel between them, which holds the write and read logic
set banks [instances_of RM_IHPSG13_1P_512x32*]
if {[llength $banks] != 4} {
    error "floorplan: [llength $banks] bucket banks, not 4"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($units)}]
set bank_height [expr {[$bank_master getHeight] / double($units)}]
set bank_gap 40.0
set bank_channel 80.0
lassign [box_of $part2] part2_left - - part2_top
set merge_corner_x [expr {$part2_left - $core_left - $halo}]
set merge_corner_y [expr {$part2_top - $core_bottom + $halo}]
# the merge arbiter takes the 420 um between the corner and the banks
set bank_left [expr {$merge_corner_x + 420.0}]
set lower_y [expr {$merge_corner_y + $bank_gap}]
set upper_y [expr {$lower_y + $bank_height + $bank_channel}]
foreach bank $banks x [list $bank_left [expr {$bank_left + $bank_width + $bank_gap}] $bank_left [expr {$bank_left + $bank_width + $bank_gap}]] \
    y [list $lower_y $lower_y $upper_y $upper_y] orientation {MX MX R0 R0} {
    place_at $bank $x $y $orientation $origin
}

# keep-out: the channels carry only wires
cut_rows -halo_width_x $halo -halo_width_y $halo

# Row pieces under 30 um, such as the 11 um between P3's keep-out and the east core edge, are
# removed. No spare module fits there, so a cell placed there could lie beyond a module's reach.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 30 * $units} {
        odb::dbRow_destroy $row
    }
}

# Edge strips are fences: each link receiver with its clock mux stays beside its pads, and the
# output registers beside theirs. Receivers and strips are found by instance name.
proc fence {name box patterns} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $units)} }]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "floorplan: fence $name holds no instance"
    }
    puts "floorplan: fence $name holds $count instances"
}

# One strip piece for each link, along its own pads, on the west edge beside P0 and P1 and on the
# south edge beside P2 and P3. Neighbouring pieces meet halfway between their links' pads, and
# the outer end of an edge's last piece lies as far beyond its pads as its inner end. A longer
# end piece let link 0's receiver spread over 416 um, and its tree grew 14 levels deep.
lassign [box_of $part1] part1_left part1_bottom
set output_left [expr {$core_right - 130.0}]
set spans {}
for {set link 0} {$link < 8} {incr link} {
    set pads [list [$block findInst "u_pad_lnk_clk_$link"]]
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend pads [$block findInst "u_pad_lnk_data_[expr {4 * $link + $lane}]"]
    }
    set ends {}
    foreach pad $pads {
        lassign [box_of $pad] left bottom right top
        lappend ends {*}[expr {$link < 4 ? [list $bottom $top] : [list $left $right]}]
    }
    lappend spans [list $link [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
}
foreach edge {west south} {
    set links [lsort -real -index 1 [lmap span $spans {
        if {($edge eq "west") == ([lindex $span 0] < 4)} { set span } else continue
    }]]
    set count [llength $links]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $links $index] link low high
        set before [expr {$index > 0 ? [lindex $links $index-1 2] : $low - ([lindex $links $index+1 1] - $high)}]
        set after [expr {$index < $count - 1 ? [lindex $links $index+1 1] : $high + ($low - [lindex $links $index-1 2])}]
        set low [expr {($before + $low) / 2}]
        set high [expr {($high + $after) / 2}]
        if {$edge eq "west"} {
            set box [list $core_left [expr {max($low, $core_bottom)}] [expr {$part1_left - $halo}] $high]
        } else {
            set box [list [expr {max($low, $core_left)}] $core_bottom [expr {min($high, $output_left)}] [expr {$part1_bottom - $halo}]]
        }
        # the receiver's lnk_clk reset synchroniser goes with it, so the tree stays inside the strip
        fence link$link $box [list "u_link_rx$link/*" "u_lnk_clk_mux_$link.*" "u_reset_ctrl.g_link*$link*.u_lnk_sync.*"]
    }
}

fence east_output [list $output_left $core_bottom $core_right $core_top] \
    {u_out_phy/* u_out_clk_mux.* u_out_clk_fwd_inv.*}

# time_sync is timed at its pin, so its capture register stands right inside its pad
lassign [box_of [$block findInst u_pad_time_sync]] pad_left - pad_right
fence time_sync [list $pad_left [expr {$core_top - 30.0}] $pad_right $core_top] {u_time_counter.sync_seen*}

# Spare modules: one a tile of at most the spare pitch over the whole core, placed by the grid's
# hook at the tile centre or the legal spot nearest it. Tiles over the partitions, the banks and
# the channels hold no row and get none.
set tile_columns [expr {int(ceil(($core_right - $core_left) / $::env(SPARE_PITCH) - 1e-9))}]
set tile_rows [expr {int(ceil(($core_top - $core_bottom) / $::env(SPARE_PITCH) - 1e-9))}]
set tile_x [expr {($core_right - $core_left) / $tile_columns}]
set tile_y [expr {($core_top - $core_bottom) / $tile_rows}]
file mkdir [file dirname $::env(SPARE_PLAN)]
set plan [open $::env(SPARE_PLAN) w]
puts $plan [format "tile %.3f %.3f" $tile_x $tile_y]
puts $plan "reach $::env(SPARE_REACH)"
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $tile_columns} {incr column} {
        puts $plan [format "point %d %d %.3f %.3f" $row $column [expr {$core_left + ($column + 0.5) * $tile_x}] \
            [expr {$core_bottom + ($row + 0.5) * $tile_y}]]
    }
}
close $plan
puts [format "floorplan: spare grid of %d x %d tiles, %.2f x %.2f um" $tile_columns $tile_rows $tile_x $tile_y]
