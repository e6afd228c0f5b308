include = ["signoff/naranjilla_cor.limits.toml", "signoff/naranjilla_cor.common.toml"]
name = "naranjilla_cor-bist"

# POWER
# One memory BIST session, the bench's plain session on channel 1: its four SRAMs run March C-
# while the other channels idle.
[power]
mode = "func"
workload = "test=bist"
from_ns = "bist_peak_start_ns"
to_ns = "bist_peak_end_ns"
