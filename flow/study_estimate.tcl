foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Wires from the saved global routes, written out so that other sessions read the same
# estimate. A database without its routes is refused, since routing it again here would not
# follow the flow's layer settings.
if {[catch {estimate_parasitics -global_routing -spef_file $::env(SPEF)} message]} {
    puts "estimate: no global routes in $::env(DATABASE): $message"
    exit 1
}
if {![file size $::env(SPEF)]} {
    puts "estimate: empty parasitics in $::env(SPEF)"
    exit 1
}
write_verilog $::env(NETLIST)
puts "estimate: [file tail $::env(DATABASE)] wires estimated from its global routes"
