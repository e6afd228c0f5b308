include = ["signoff/naranjilla_cor_g150.limits.toml", "signoff/naranjilla_cor.common.toml"]
name = "naranjilla_cor_g150-bist"

# Release 1.4, the 150 MHz grade, as signoff/naranjilla_cor_g150.toml.
[vars]
design_file = "build/design_g150.json"
synth_dir = "build/synth_g150"
final_dir = "build/flow_g150/final"
sdc_dir = "constraints/g150"

# POWER
# The memory BIST session's peak: of the twelve March element windows of the bench's plain
# session on channel 1 (make bist-windows), the last read of the checkerboard drew the most.
[power]
mode = "func"
workload = "test=bist"
from_ns = "bist_e12_start_ns"
to_ns = "bist_e12_end_ns"

# SCAN PORTS OUTSIDE SHIFT
# Half a clk_smp period each way.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "sg13g2_buf_4"
load_ff = 20
