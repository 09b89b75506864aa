read_db $::env(DATABASE)

# The platform's RC settings leave every via at a tenth of the technology LEF's resistance in the
# database, and the extraction takes them from there, so each cut layer gets the LEF's value back.
set lef [open $::env(TECH_LEF)]
regsub -all {#[^\n]*} [read $lef] {} tech
close $lef
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {[regexp "\nLAYER $name\\s.*?\n\\s*RESISTANCE\\s+(\[0-9.eE+-\]+)\\s*;.*?\nEND $name\\s" $tech - ohms]} {
        $layer setResistance $ohms
        puts "extract: $name $ohms ohm a cut"
    }
}

# The bond pads' terminals touch the pad cells' pins without a wire, which the extraction counts
# as 92 opens (RCX-0570, RCX-0577) and then keeps no parasitics, so faults are allowed here and
# the routing check judges the connections.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES) -allow_connection_faults
write_spef $::env(SPEF)
