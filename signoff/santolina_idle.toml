# ============================================================================
# santolina_idle.toml : power of the santolina macro while idle
# ============================================================================

# Run with --only power. The idle segment of the workload run has receive
# disabled, the engine parked and clk_cfg running.

include = ["signoff/santolina.limits.toml", "signoff/santolina_common.toml"]

[power]
workload = "test=workload"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"
