# sme_part at the 180 MHz grade
include = "signoff/sme_part_180.limits.toml"
design = "designs/sme_part.json"
patience = 3

[files]
synth = "build/sme_part/results/ihp-sg13g2/sme_part/base/1_2_yosys.v"
def = "build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.def"
gds = "build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.gds"

# the workload's activity at this grade's clock
[power]
workload = "test=workload +period_ns=5.555"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sme_part_180_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sme_part_shift.sdc"]

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the layout flow; the RTL declares the ports with scan_out driven low"

# the partition's rst_n comes from the spine's synchronizer and is released again here
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through the partition's own two-stage synchronizer"

# Port budget table of the partition, the same for all four placements. Every
# input comes from a spine register and every output goes to one.

# clock from the top's tree
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

# Port budgets of the functional mode, each the 155 MHz grade's, tightened
# on the spine's side to the worst outside delay over the four placements of
# the grade's first flat run, plus 0.3 ns for setup and less 0.1 ns for
# hold, wherever that is tighter (integration notes, "Partition port
# budgets")

# row copy from the dispatcher
[[timing.port]]
name = "dsp_left_data*"
modes = ["func"]
input_ns = [0.10, 2.7]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "dsp_left_addr*"
modes = ["func"]
input_ns = [0.10, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "dsp_left_valid"
modes = ["func"]
input_ns = [0.10, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "dsp_right_data*"
modes = ["func"]
input_ns = [0.15, 3.9]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "dsp_right_addr*"
modes = ["func"]
input_ns = [0.10, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "dsp_right_valid"
modes = ["func"]
input_ns = [0.30, 2.2]
driver = "sg13g2_buf_4"

# commands from the dispatcher
[[timing.port]]
name = "cmd_conf_min*"
modes = ["func"]
input_ns = [0.35, 2.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cmd_valid"
modes = ["func"]
input_ns = [0.10, 1.9]
driver = "sg13g2_buf_4"

# credits from the output unit
[[timing.port]]
name = "res_credit"
modes = ["func"]
input_ns = [0.15, 2.0]
driver = "sg13g2_buf_4"

# synchronized reset from the top
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.40, 3.4]
driver = "sg13g2_buf_4"

# status to the dispatcher and the output unit
[[timing.port]]
name = "sts_idle"
modes = ["func"]
output_ns = [0.30, 1.3]
load_ff = 10

[[timing.port]]
name = "sts_last_pass"
modes = ["func"]
output_ns = [0.25, 1.5]
load_ff = 10

# results to the output unit
[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [0.10, 1.0]
load_ff = 10

[[timing.port]]
name = "res_valid"
modes = ["func"]
output_ns = [0.15, 0.9]
load_ff = 10

[[timing.port]]
name = "res_last"
modes = ["func"]
output_ns = [0.15, 0.9]
load_ff = 10

# scan_in from the top's lockup latches, scan_out to the spine's tail, and test ports held in this mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [2.80, 4.1]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.35, 1.7]
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The partition's own bench, beside the top's bench that tests the partition
# where it stands: it drives one sme_part through its ports as the spine would
# and checks the partition's rules of the interface (see tb/README.rst).
[[extra_bench]]
top = "sme_part_tb"
files = ["tests/sme_part_tb.sv"]
plusargs = ["+test=partition"]
