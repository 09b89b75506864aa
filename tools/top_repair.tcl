source $::env(TOP_FLOW_DIR)/repair.tcl

# scan ports' trees
# scan_en and scan_mode are held by case analysis in the functional constraints, and the
# repair leaves the nets of such ports unbuffered (RSZ-9702) unless -case_ports is given.
repair_design -case_ports
