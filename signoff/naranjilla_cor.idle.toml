include = ["signoff/naranjilla_cor.limits.toml", "signoff/naranjilla_cor.common.toml"]
name = "naranjilla_cor-idle"

# POWER
# Every channel enabled and waiting, with no shots.
[power]
mode = "func"
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
