# supply connections: cells, memories, partitions and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: ring to the pads, rails, TopMetal1 up and down beside the partitions, TopMetal2
# across the whole core. TopMetal2 is wider than the partitions' straps because the top's share
# of the drop (2.0%) covers the run from the pads to every partition pin.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
# TopMetal2 sits 6 um off the TopMetal1 pitch, so that no strap ends on the last 3 um of a
# partition's TopMetal1 pins, where no via fits (PDN-0110)
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 19.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are their supply pins, joined to the TopMetal2 straps above
define_pdn_grid -name partitions -macro -cells ewa_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The banks' supply pins run upright on Metal4 in bands, so Metal5 straps at a 20 um pitch
# cross every band of both nets at least twice.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
