# The tree builder takes sys_clk through the test input of every clock mux and built one tree
# of 56 levels over all domains (3.1 to 9.3 ns). The test inputs leave the sys_clk net while the
# trees are built, so that each clock gets a tree of its own, and are joined again afterwards.
set block [ord::get_db_block]
set ::top_mux_test_net ""
set ::top_clock_muxes {}
foreach inst [$block getInsts] {
    if {![string match {u_*_mux*.u_mux} [$inst getName]]} continue
    set iterm [$inst findITerm A1]
    set ::top_mux_test_net [[$iterm getNet] getName]
    lappend ::top_clock_muxes [$inst getName]
    $iterm disconnect
}
puts "clock muxes: [llength $::top_clock_muxes] test inputs taken off $::top_mux_test_net"
