include = ["signoff/pierrot_fbd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# time-outs doubled for the decks on a die of 2.9 mm2
patience = 2

# Release 1.2 must spend less than release 1.1, whose layout this check put at 44.04 mW.
[[goal]]
figure = "power_mw"
max = 44.0

[files]
synth = "build/synth/pierrot_fbd.v"
def = "build/flow/14_final.def"
gds = "build/flow/14_final.gds"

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
reason = "asynchronous reset, asserted and released through the two-flop synchronizer"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "m_pix_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "s_cmd_*"
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*u_sram/A_DOUT*"]
reason = "the kit's memory Liberty states the read data capacitance limit as 6.4e-14 in a file whose unit is the picofarad, which no wire meets; the SDC holds these pins to 0.064 pF, the end of their delay tables"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arlen[0]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]",
         "m_axi_arcache[0]", "m_axi_arcache[1]", "m_axi_arcache[2]", "m_axi_arcache[3]",
         "m_axi_arprot[0]", "m_axi_arprot[1]", "m_axi_arprot[2]"]
reason = "fixed by design, as the interface description states: 16-byte INCR beats, normal non-cacheable, unprivileged secure data, each burst on a multiple of 32 bytes; a burst carries whole tiles of two beats, at most 16 beats, so arlen is odd and below 16"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rresp[0]"]
reason = "the block counts beats itself and treats EXOKAY as OKAY, as the interface description states"

# The kit's extra rules run on one core, for over an hour on a die of this size; as at a release, only
# the main rules run.
[decks]
extra_rules = false
