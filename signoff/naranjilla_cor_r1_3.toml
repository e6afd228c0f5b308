include = ["signoff/naranjilla_cor.limits.toml", "signoff/naranjilla_cor.common.toml"]

# RELEASE 1.3
# The base layers, from release 1.3's RTL, and their bench (build/design_1_3.json, which make
# writes from design.json).
[vars]
design_file = "build/design_1_3.json"
synth_dir = "build/synth"
final_dir = "build/flow/final"
sdc_dir = "constraints"

# POWER
# The sign-off load. The BIST and idle loads have configurations of their own, which share the
# common file, so anything but the load belongs there.
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# SCAN PORTS OUTSIDE SHIFT
# Half a clk_smp period each way.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20
