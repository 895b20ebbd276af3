# sme_top after the handshake ECO at the 180 MHz grade: the same limits as sme_top_180
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

# DMA streams, source next to the block
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

# depth stream to the post-filter across the die
[[timing.port]]
name = "m_depth_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload, LANES = 4
[[goal]]
figure = "bench_cycles_per_pixel"
max = 8.4

[[goal]]
figure = "bench_pass_overhead_pct"
max = 5.0

# frames of 512 x 384 a second at this grade's clock (180 MHz at 8.4 cycles a pixel gives 109)
[[goal]]
figure = "frames_per_second"
value = "1000000000.0 / (period_ns * bench_cycles_per_pixel * 196608.0)"
min = 108.0

# outline
[[goal]]
figure = "die_area_um2"
max = 7000000

# a rectangle near 1.4:1
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.35
max = 1.45
