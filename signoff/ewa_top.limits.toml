# Newquay-EWA chip top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# ceiling: twice the planned cells of the top level
cells = 40000

[limits]
# 3% static drop per rail, shared as 1.0% partition and 2.0% top
ir_drop_pct = 2.0

[decks]
density = true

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

[[timing.clock]]
name = ["lnk_clk*"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["rf_ref"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["out_clk", "out_clk_fwd"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# link data: center-aligned, valid 2.0 ns each side of every lnk_clk edge
[[timing.port]]
name = ["lnk_data*"]
modes = ["func"]
input_ns = [2.0, 8.0]
both_edges = true
against = "pin"

# output data: valid 3.5 ns before and 1.5 ns after each out_clk_fwd rise
[[timing.port]]
name = ["out_data*"]
modes = ["func"]
output_ns = [-1.5, 3.5]
against = "pin"

[[timing.port]]
name = ["out_data*", "out_clk_fwd"]
load_ff = 10000.0

# spi mode 0: miso valid 30 ns after the sck fall, sampled at the next rise
[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

[[goal]]
figure = "bench_merge_mhits"
min = 117.0

# outline at RTL freeze: the near-square die of 4.0 x 4.0 mm set by the east edge's pads
[[goal]]
figure = "die_area_um2"
max = 16000000
