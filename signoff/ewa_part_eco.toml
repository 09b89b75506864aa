# a connection patch that keeps the release's logic, such as a tie swap, on the eco variant's layout
name = "ewa_part-eco"
design = "designs/ewa_part.json"

[files]
synth = "build/flow_part/results/ihp-sg13g2/ewa_part/base/1_2_yosys.v"
def = "build/flow_part/results/ihp-sg13g2/ewa_part/eco/6_final.def"
gds = "build/flow_part/results/ihp-sg13g2/ewa_part/eco/6_final.gds"

[frozen]
start = "build/flow_part/results/ihp-sg13g2/ewa_part/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change of the release's routed partition: the same cells in the same places, pins and outline"
