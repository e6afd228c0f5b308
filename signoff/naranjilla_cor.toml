include = "signoff/naranjilla_cor.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/naranjilla_cor.v"
def = "build/flow/final/naranjilla_cor.def"
gds = "build/flow/final/naranjilla_cor.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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

# Outside scan shift the tester holds the scan ports still; they keep half a period each way.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
# Two lags a cycle sustain one shot per 1,100 cycles; the specification's bound of 2,100 is for one lag a cycle.
[[goal]]
figure = "bench_shot_cycles"
max = 1100

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
