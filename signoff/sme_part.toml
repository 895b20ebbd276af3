# sme_part: the hardened matching partition
include = "signoff/sme_part.limits.toml"
design = "designs/sme_part.json"
patience = 3

[files]
synth = "build/sme_part/results/ihp-sg13g2/sme_part/base/1_2_yosys.v"
def = "build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.def"
gds = "build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sme_part_func.sdc"]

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

# row copy from the spine's row-copy register above the pins
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "sg13g2_buf_4"

# commands from the dispatcher, up to 1.6 mm away
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

# credits from the output unit, up to 1.6 mm away
[[timing.port]]
name = "res_credit"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

# synchronized reset from the top
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

# status to the dispatcher and the output unit
[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 10

# results to the output unit, up to 1.6 mm away
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 10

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

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10
