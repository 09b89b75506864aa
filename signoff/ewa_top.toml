include = "signoff/ewa_top.limits.toml"
design = "designs/ewa_top.json"

[files]
synth = "build/flow_top/results/ihp-sg13g2/ewa_top/base/1_2_yosys.v"
def = "build/flow_top/results/ihp-sg13g2/ewa_top/base/3_3_place_gp.def"

[[mode]]
name = "func"
sdc = ["flow/ewa_top/ewa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ewa_top/ewa_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chip scan chains are stitched by location after global placement"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
