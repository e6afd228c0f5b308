include = ["signoff/naranjilla_cor_g150.limits.toml", "signoff/naranjilla_cor.common.toml"]

# RELEASE 1.4: THE 150 MHZ GRADE
# New base layers from release 1.3.1's RTL with clk_smp at 6.667 ns (a 600 MS/s ADC). Its design
# file, which make writes from design.json, has clk_smp at 6.667 ns, so that the bench runs at
# the grade's period. The layout and its constraints are the grade's own.
[vars]
design_file = "build/design_g150.json"
synth_dir = "build/synth_g150"
final_dir = "build/flow_g150/final"
sdc_dir = "constraints/g150"

# POWER
# The sign-off load. The BIST and idle loads have configurations of their own, which share the
# common file, so anything but the load belongs there.
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# DATA LOST
[[crossing]]
scheme = "synchroniser"
from = ["u_lost.req", "u_apb.lost_sync"]
reason = "the data-lost request level and its acknowledge, each through a two-flop synchronizer"

# SCAN PORTS OUTSIDE SHIFT
# Half a clk_smp period each way.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "sg13g2_buf_4"
load_ff = 20
