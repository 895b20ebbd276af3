# sme_top after the reset delay ECO, at the 180 MHz grade
include = "signoff/sme_top_eco2_180.limits.toml"
design = "design_eco4.json"
patience = 4

[files]
synth = "build/eco4/synth/sme_top.v"
def = "build/sme_top/results/ihp-sg13g2/sme_top/eco4/6_final.def"
gds = "build/sme_top/results/ihp-sg13g2/sme_top/eco4/6_final.gds"

# the workload's activity at this grade's clock
[power]
workload = "test=workload,cases=cases +period_ns=5.555"

# The reset delay ECO starts from release 2.3's routed top, places 16
# delay cells on filler beside the raw reset's trunk and puts them ahead of
# the synchronizer's clear. The test-mode bypass keeps the raw reset. The
# filler under the new cells is taken out, and the sites that they leave
# free get one-site filler. No other cell moves or changes, and the clock
# tree has no exception.
[frozen]
start = "build/sme_top/results/ihp-sg13g2/sme_top/eco3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's own targets, from its netlist and stage: the 16 delay cells
# added, no cell removed, moved or resized, and at most 24 nets routed
# again. These are the trunk net that feeds the chain, the chain's 16 nets
# and 7 neighbouring nets, one of them a clock leaf, whose short Metal2 and
# Metal3 pieces crossed the new cells' pins and which the router moved
# although their wires were held. Filler is not counted.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "sme_part"
# the partition's run at this grade's clock, whose power the top counts
report = "build/signoff/sme_part_180/report.json"
lef = "build/sme_part/views/sme_part.lef"
gds = "build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.gds"
lib = { slow = "build/sme_part/views/sme_part_slow.lib", typical = "build/sme_part/views/sme_part_typ.lib", fast = "build/sme_part/views/sme_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sme_top_180_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sme_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are inserted by the layout flow. The RTL passes the partitions' scan inputs through from the ports, and the flow puts a spine segment and a lockup latch in front of each; with scan_en at 0 they reach only the scan data pins of the partitions' first flip-flops, so they are held in the comparison"

# one lockup latch where each top chain enters a partition
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between the spine's segment and a partition's chain, open while the clock is low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through the top's two-stage synchronizer"

# Ports that the specification's budgets leave out, in the functional mode.
# The clock and the asynchronous reset come from the chip's clock and reset
# generators.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

# test ports, held in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
