name = "ewa_part-extra"
design = "designs/ewa_part.json"

[files]
synth = "build/flow_part/results/ihp-sg13g2/ewa_part/base/1_2_yosys.v"
def = "build/flow_part/results/ihp-sg13g2/ewa_part/base/6_final.def"
gds = "build/flow_part/results/ihp-sg13g2/ewa_part/base/6_final.gds"

[decks]
extra_rules = true
