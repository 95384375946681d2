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

# Hand-off views: each committed view equals the one that `make views`
# builds from the final database, under the committed header
# (build/views/rebuilt, made by `make views-rebuilt`). The manifest holds the
# size and SHA-256 of the netlist, the GDS and the SPEF, which stay
# uncommitted.
[[rebuilt]]
committed = "handoff/santolina.lef"
built     = "build/views/rebuilt/santolina.lef"

[[rebuilt]]
committed = "handoff/santolina_ss.lib"
built     = "build/views/rebuilt/santolina_ss.lib"

[[rebuilt]]
committed = "handoff/santolina_ff.lib"
built     = "build/views/rebuilt/santolina_ff.lib"

[[rebuilt]]
committed = "handoff/santolina_func.sdc"
built     = "build/views/rebuilt/santolina_func.sdc"

[[rebuilt]]
committed = "handoff/santolina_shift.sdc"
built     = "build/views/rebuilt/santolina_shift.sdc"

[[rebuilt]]
committed = "handoff/MANIFEST"
built     = "build/views/rebuilt/MANIFEST"
