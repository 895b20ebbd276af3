# sme_part: the hardened matching partition
include = "signoff/sme_part.limits.toml"
design = "designs/sme_part.json"
patience = 3

[files]
synth = "build/sme_part/results/1_synth.v"
def = "build/sme_part/results/6_final.def"
gds = "build/sme_part/results/6_final.gds"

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
