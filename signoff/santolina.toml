# ============================================================================
# santolina.toml : sign-off configuration of the santolina macro
# ============================================================================

include = ["signoff/santolina.limits.toml", "signoff/santolina_common.toml"]

# Full load: the workload's traffic, from its first sample word to the
# start of its idle segment
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "idle_start_ns"
