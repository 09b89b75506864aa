# In shift every clock mux passes sys_clk, so the crossings between the clocks' trees become
# paths of one clock, and the flow's repair, which reads only the functional constraints, leaves
# their hold and the setup of scan_en's tree open. This pass repairs both under the shift
# constraints alone; its hold buffers stand on scan data inputs and on the crossings, whose
# functional bound is a full core period.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# scan_en's tree
# The functional constraints hold scan_en still, so its tree is buffered for slew and load alone,
# and its slow stages can take more than the half period that falling-edge flops leave it here
# (1.27 ns short on run 24's layout). Every buffer or inverter on a path under the margin that
# takes over 0.2 ns is given the next drive strength, pass by pass.
proc stronger {master} {
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
        return ""
    }
    set sizes {1 2 4 8 16}
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    return ${family}_[lindex $sizes [expr {$index + 1}]]
}

report_worst_slack -max -digits 3
set resized 0
for {set pass 0} {$pass < 10} {incr pass} {
    set cells [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.5] {
        set previous ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous > 0.2} {
                set cell [get_cells -of_objects $pin]
                set master [stronger [get_property $cell ref_name]]
                if {$master ne "" && ![string match clkbuf_* [get_full_name $cell]]} {
                    dict set cells [get_full_name $cell] $master
                }
            }
            set previous $arrival
        }
    }
    if {[dict size $cells] == 0} {
        break
    }
    dict for {name master} $cells {
        replace_cell [get_cells $name] $master
        incr resized
    }
    estimate_parasitics -placement
}
puts "shift: $resized cells given a stronger drive"
report_worst_slack -max -digits 3

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(DATABASE)
