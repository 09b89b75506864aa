define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(SDC)
if {$::env(TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# parasitics
switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing {
        # a database that keeps no routes is routed again here
        if {[catch {estimate_parasitics -global_routing}]} {
            global_route
            estimate_parasitics -global_routing
        }
    }
    default {
        read_spef -corner slow $::env(PARASITICS)
        read_spef -corner fast $::env(PARASITICS)
    }
}

# slack by corner
set stage [file rootname [file tail $::env(DATABASE)]]
foreach corner {slow fast} {
    puts [format "top: %s %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f (ns)" $stage $corner \
        [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
        [worst_slack -scene $corner -min] [total_negative_slack -scene $corner -min]]
}

# size, without pads, bond pads, partitions, banks, fill and antenna diodes
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isCover]
        || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set units [$block getDbUnitsPerMicron]
puts [format "top: %s %d cells, %.0f um2 of cells" $stage $cells [expr {$area / $units / $units}]]

# clock insertion and skew, the partitions' own tree included
if {$::env(TREE_BUILT)} {
    foreach corner {slow fast} {
        report_clock_latency -include_internal_latency -corner $corner -digits 3
        report_clock_skew -include_internal_latency -corner $corner -digits 3
    }
}

# worst paths
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end
}
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
