include = ["signoff/naranjilla_cor.limits.toml", "signoff/naranjilla_cor.common.toml"]

# POWER
# The sign-off load. The BIST and idle loads have configurations of their own, which share the
# common file, so anything but the load belongs there.
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

