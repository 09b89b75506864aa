read_db $::env(DATABASE)

# The bond pads' terminals touch the pad cells' pins without a wire, which the extraction counts
# as 92 opens (RCX-0570, RCX-0577) and then keeps no parasitics, so faults are allowed here and
# the routing check judges the connections.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES) -allow_connection_faults
write_spef $::env(SPEF)
