# sme_top after the range gate ECO, at the 180 MHz grade
include = "signoff/sme_top_eco_180.limits.toml"
design = "design_eco.json"
patience = 4

[files]
synth = "build/eco/synth/sme_top.v"
def = "build/sme_top/results/ihp-sg13g2/sme_top/eco/6_final.def"
gds = "build/sme_top/results/ihp-sg13g2/sme_top/eco/6_final.gds"

# the workload's activity at this grade's clock
[power]
workload = "test=workload,cases=cases +period_ns=5.555"

# The range gate ECO starts from release 2.0's routed top, whose netlist,
# placement and clock tree it keeps but for its own cells. Its filler is
# taken out before the new cells are placed and inserted again after
# routing, which the placement check does not count.
[frozen]
start = "build/sme_top/results/ihp-sg13g2/sme_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_input_left.g_config.pending_disp*", "u_input_left.disp_min*", "u_staging_left.disp_min*",
  "u_dispatch.row_disp_min*", "u_output.row_disps*", "u_output.disp_min*", "eco_clkbuf_*", "_38872_"]
reason = "the 91 flip-flops of the range gate are new sinks of the ungated clock tree of their groups; since every leaf near them already drives the constraints' limit of 8 sinks, they hang on new leaf buffers (eco_clkbuf_*) of the leaf cell, each on the parent of a group leaf and beside that leaf's buffer; _38872_ is the one start gate that the change leaves without a load, removed with its net"

# The ECO's own targets, from the patched spine's synthesis: 395 more cells
# than release 2.0's, 91 of them flip-flops. The layout adds a tie cell to
# each of the 70 new flip-flops without reset, leaf buffers for the new
# sinks and the repair's buffers on the long nets to the output corner, so
# at most 2.5 times the synthesis's cells are added. No start cell moves or
# changes size, at most 10 go (the gates left without a load), and at most
# 2,500 nets, the changed nets and their neighbours, are routed again.
# Filler is left out of every count.
[[goal]]
figure = "cells_added"
max = 990

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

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
