include = ["signoff/naranjilla_cor_g150.limits.toml", "signoff/naranjilla_cor.common.toml"]
name = "naranjilla_cor_g150-idle"

# Release 1.4, the 150 MHz grade, as signoff/naranjilla_cor_g150.toml.
[vars]
design_file = "build/design_g150.json"
synth_dir = "build/synth_g150"
final_dir = "build/flow_g150/final"
sdc_dir = "constraints/g150"

# POWER
# Every channel enabled and waiting, with no shots.
[power]
mode = "func"
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

# SCAN PORTS OUTSIDE SHIFT
# Half a clk_smp period each way.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "sg13g2_buf_4"
load_ff = 20
