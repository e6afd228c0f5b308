include = ["signoff/naranjilla_cor.limits.toml", "signoff/naranjilla_cor.common.toml"]
name = "naranjilla_cor-idle"

# Release 1.3.1, as signoff/naranjilla_cor.toml.
[vars]
design_file = "design.json"
synth_dir = "build/synth_r131"
final_dir = "build/flow/r131_final"
sdc_dir = "constraints"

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
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20
