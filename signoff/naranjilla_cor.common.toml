# Each release's configuration names its design file, synthesized netlist, final views and
# constraints folder in [vars]; the power loads set them again for a copy of the views (-D).
design = "$design_file"
patience = 4

[files]
synth = "$synth_dir/naranjilla_cor.v"
def = "$final_dir/naranjilla_cor.def"
gds = "$final_dir/naranjilla_cor.gds"

# MACROS
# Each SRAM model is the kit's core model with pins that +sram_fault can hold stuck. Sign-off
# still compiles the kit's core files, which these models instantiate.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/models/sram_fault.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/models/sram_fault.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv", "tb/models/sram_fault.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["$sdc_dir/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$sdc_dir/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["$sdc_dir/mbist.sdc"]

# PORTS
# Clocks and asynchronous resets are driven like every other port.
[[timing.port]]
name = "clk_smp"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_smp_n"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trst_n"
driver = "sg13g2_buf_4"
load_ff = 20

# Outside scan shift the tester holds the scan ports still; they keep half a clk_smp period each
# way, which each release's configuration gives, since the grades' periods differ.

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"


# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock root, transparent while the launching clock is low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_smp_reset.meta"]
reason = "rst_smp_n enters a two-flop synchronizer and is a synchronous reset of the clk_smp domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_prst.meta", "u_apb.u_prst.sync"]
reason = "presetn clears the APB reset synchronizer, which releases the pclk domain in step with pclk"

[[crossing]]
scheme = "reset"
from = ["u_smp_reset.sync"]
reason = "the clk_smp reset state enters pclk through a synchronizer of its own"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.instruction", "u_tap.start_bit", "u_tap.start_channel", "u_tap.start_toggle", "u_tap.state", "u_tap.tdo"]
reason = "the IEEE 1149.1 TAP reset is asynchronous, and TMS is held high at its release, so the controller stays in Test-Logic-Reset whichever tck edge comes first"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_front*.u_req.ack", "u_smp_regs.u_req.ack", "u_mbist.channel", "u_mbist.done", "u_mbist.end_toggle", "u_mbist.fail", "u_mbist.from_tap", "u_mbist.last_refused", "u_mbist.refuse_toggle", "u_mbist.session_active", "u_tap.start_toggle"]
reason = "request and acknowledge levels, BIST event toggles and BIST status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_strb", "u_apb.req_wdata", "u_apb.req_write"]
reason = "request address, data and strobes change only while the request level is low and its acknowledge is low again"

[[crossing]]
scheme = "qualified"
from = ["u_front*.u_req.ack_err", "u_front*.u_req.ack_rdata", "u_smp_regs.u_req.ack_err", "u_smp_regs.u_req.ack_rdata"]
reason = "read data and error are held from before the acknowledge rises until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_tap.start_bit", "u_tap.start_channel"]
reason = "the start bit and channel are held from before the TAP start toggle flips until the next Update-DR"

# DECKS
# Over 10,000 cells a release leaves out the kit's extra rules, and so does this configuration.
[decks]
extra_rules = false
