include = "signoff/pierrot_fbd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pierrot_fbd.v"
def = "build/place/pierrot_fbd.def"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pierrot_fbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pierrot_fbd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, asserted at once and released through the two-flop synchronizer"
