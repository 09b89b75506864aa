include = ["signoff/ewa_part.limits.toml", "signoff/ewa_part_$variant.toml"]

# design, files and name of each variant: release, extra, eco, drill
[vars]
variant = "release"

[[mode]]
name = "func"
sdc = ["flow/ewa_part/ewa_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ewa_part/ewa_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the partition's ports face registers in the top: 60% of the period outside, 40% inside
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the two scan chains are stitched by location after global placement"

# The design's own bench may not look inside it, so this one wraps it and watches the clock gates
# that the specification keeps closed through the gating case's idle windows.
[[extra_bench]]
top = "ewa_part_gate_tb"
files = ["tb/ewa_part_tb.sv", "tb/ewa_part_gate_tb.sv"]
plusargs = ["+test=gating"]
