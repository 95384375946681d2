# ============================================================================
# santolina.toml : sign-off configuration of release 1.2 of the santolina macro
# ============================================================================

include = ["signoff/santolina.limits.toml", "signoff/santolina_common.toml"]

# Release 1.2's final database, which the stages up to `make final` build
[files]
synth = "$flow/results/asap7/santolina/base/1_2_yosys.v"
odb   = "$flow/results/asap7/santolina/base/6_final.odb"
gds   = "$flow/results/asap7/santolina/base/6_final.gds"

# Full load: the workload's traffic, from its first sample word to the
# start of its idle segment
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "idle_start_ns"

# Hand-off views of release 1.2: each view committed for that release
# (handoff/release_1_2) equals the one that `make views-1.2` builds from
# release 1.2's final database, under the committed header
# (build/views_1_2/rebuilt). The manifest holds the size and SHA-256 of the
# netlist, the GDS and the SPEF, which stay uncommitted.
[[rebuilt]]
committed = "handoff/release_1_2/santolina.lef"
built     = "build/views_1_2/rebuilt/santolina.lef"

[[rebuilt]]
committed = "handoff/release_1_2/santolina_ss.lib"
built     = "build/views_1_2/rebuilt/santolina_ss.lib"

[[rebuilt]]
committed = "handoff/release_1_2/santolina_ff.lib"
built     = "build/views_1_2/rebuilt/santolina_ff.lib"

[[rebuilt]]
committed = "handoff/release_1_2/santolina_func.sdc"
built     = "build/views_1_2/rebuilt/santolina_func.sdc"

[[rebuilt]]
committed = "handoff/release_1_2/santolina_shift.sdc"
built     = "build/views_1_2/rebuilt/santolina_shift.sdc"

[[rebuilt]]
committed = "handoff/release_1_2/MANIFEST"
built     = "build/views_1_2/rebuilt/MANIFEST"
