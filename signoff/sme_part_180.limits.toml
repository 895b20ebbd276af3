# sme_part at the 180 MHz grade: the same layout as sme_part, timed at 5.555 ns
kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.555
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# outline: memories (559,083 um2) and placed cells (426,725 um2) at 66% utilization
[[goal]]
figure = "die_area_um2"
max = 1494000
