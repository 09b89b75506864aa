# the drill: its RTL patch resynthesised in build/drill_part, its connection patch on the eco
# variant's layout (make drill-part)
name = "ewa_part-drill"
design = "eco/drill/ewa_part.json"

[files]
synth = "build/drill_part/results/ihp-sg13g2/ewa_part/base/1_2_yosys.v"
def = "build/flow_part/results/ihp-sg13g2/ewa_part/eco/6_final.def"
gds = "build/flow_part/results/ihp-sg13g2/ewa_part/eco/6_final.gds"

[frozen]
start = "build/flow_part/results/ihp-sg13g2/ewa_part/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change of the release's routed partition: the same cells in the same places, pins and outline"
