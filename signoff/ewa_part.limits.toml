# Newquay-EWA partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# ceiling: about twice the planned cells of a partition
cells = 30000

[limits]
# 3% static drop per rail, shared as 1.0% partition and 2.0% top
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["sys_clk"]
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["sys_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: the core sized for 53% starting utilisation, with its ring
[[goal]]
figure = "die_area_um2"
max = 1330000
