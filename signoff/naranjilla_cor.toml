include = ["signoff/naranjilla_cor.limits.toml", "signoff/naranjilla_cor.common.toml"]

# RELEASE 1.3.1
# The first metal revision: release 1.3's routed database with the patch of eco/ in the metal and
# via layers. Its synthesized netlist is the new RTL's, which equiv compares with the final one.
[vars]
design_file = "design.json"
synth_dir = "build/synth_r131"
final_dir = "build/flow/r131_final"
sdc_dir = "constraints"

# POWER
# The sign-off load. The BIST and idle loads have configurations of their own, which share the
# common file, so anything but the load belongs there.
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# METAL REVISION
# Against release 1.3's final layout: the same cells in the same places, pins, ports and outline,
# and Metal5, the top metals and the vias between them unchanged.
[frozen]
start = "build/flow/final/naranjilla_cor.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.3.1 changes the function through spare cells and revision bits in Metal1 to Metal4 and Via1 to Via3 alone"

# DATA LOST
[[crossing]]
scheme = "synchroniser"
from = ["u_lost.req", "u_apb.lost_sync"]
reason = "the data-lost request level and its acknowledge, each through a two-flop synchronizer of spare flops"

# SCAN PORTS OUTSIDE SHIFT
# Half a clk_smp period each way.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20
