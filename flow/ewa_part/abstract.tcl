foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# abstract
if {$::env(LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# timing model of one corner
if {$::env(LIBERTY) ne ""} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    # the model carries the tree's own delay, and the top adds the latency ahead of the port
    set_clock_latency -source 0 [all_clocks]
    set corner [lindex [split [file rootname [file tail $::env(LIBERTY)]] _] end]
    write_timing_model -library_name ewa_part_$corner -cell_name ewa_part $::env(LIBERTY)
}
