foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]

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
    # the model carries the tree's own delay, and the board adds the latency ahead of the pad
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $::env(LIBERTY)
}
