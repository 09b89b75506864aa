# the drill: its RTL patch resynthesised in build/drill_top, its connection patch on the eco
# variant's layout, merged with the drilled partition (make drill-top)
name = "ewa_top-drill"
design = "eco/drill/ewa_top.json"

[files]
synth = "build/drill_top/results/ihp-sg13g2/ewa_top/base/1_2_yosys.v"
def = "build/flow_top/results/ihp-sg13g2/ewa_top/eco/6_final.def"
gds = "build/flow_top/results/ihp-sg13g2/ewa_top/eco/ewa_top.gds"

[[macro]]
name = "ewa_part"
lef = "build/flow_part/eco/views/ewa_part.lef"
gds = "build/flow_part/eco/views/ewa_part.gds"
lib = { slow = "build/flow_part/eco/views/ewa_part_slow.lib", typical = "build/flow_part/eco/views/ewa_part_typ.lib", fast = "build/flow_part/eco/views/ewa_part_fast.lib" }
report = "build/signoff/ewa_part-drill/report.json"

# the extra rules run on one core and take over an hour on a 4 mm die
[decks]
extra_rules = false

[frozen]
start = "build/flow_top/results/ihp-sg13g2/ewa_top/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change of the release's routed top: the same cells in the same places, pins and outline"
