name = "ewa_top-extra"
design = "designs/ewa_top.json"

[files]
synth = "build/flow_top/results/ihp-sg13g2/ewa_top/base/1_2_yosys.v"
def = "build/flow_top/results/ihp-sg13g2/ewa_top/base/6_final.def"
gds = "build/flow_top/results/ihp-sg13g2/ewa_top/base/ewa_top.gds"

[[macro]]
name = "ewa_part"
lef = "build/flow_part/views/ewa_part.lef"
gds = "build/flow_part/views/ewa_part.gds"
lib = { slow = "build/flow_part/views/ewa_part_slow.lib", typical = "build/flow_part/views/ewa_part_typ.lib", fast = "build/flow_part/views/ewa_part_fast.lib" }

[decks]
extra_rules = true
