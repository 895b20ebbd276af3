# sme_part: the hardened matching partition, four placed instances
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
period_ns = 6.451
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# outline, from RTL freeze: memories (559,083 um2) and placed cells
# (426,725 um2) at 66% utilization
[[goal]]
figure = "die_area_um2"
max = 1494000
