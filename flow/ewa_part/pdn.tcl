# supply connections, memories included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, Metal5 across, TopMetal1 up and down as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The memories' supply pins run upright on Metal4 in bands (VDD! low, VDDARRAY! above it),
# so Metal5 straps at a 20 um pitch cross every band of both nets at least twice.
set memories [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { [$inst getMaster] getName } else continue
}]]
define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
