read_db $::env(DATABASE)
write_def $::env(DEF)
if {$::env(NETLIST) ne ""} {
    write_verilog $::env(NETLIST)
}
