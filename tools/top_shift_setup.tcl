# scan_en's tree
# The functional constraints hold scan_en still, so its tree was built for slew and load alone
# and can run longer than the half period that falling-edge flops leave it in shift. Only
# failing shift paths are repaired, a few cells at a time, with the clock trees left as built.
repair_timing -setup -few_cells -sequence {unbuffer buffer size} -skip_last_gasp -verbose
