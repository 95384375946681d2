# ============================================================================
# santolina_si.toml : sign-off configuration of the signal-integrity ECO
# ============================================================================
# The same locked limits and shared settings as signoff/santolina.toml, with
# the signal-integrity ECO's database (`make eco_si`, the flow's variant si),
# the [frozen] check against the flow's final database and the ECO's goals.
# The ECO is not part of release 1.4 (README); `make signoff-si` runs this
# configuration on its database.

include = ["signoff/santolina.limits.toml", "signoff/santolina_common.toml"]

[files]
synth = "$flow/results/asap7/santolina/base/1_2_yosys.v"
odb   = "$flow/results/asap7/santolina/si/6_final.odb"
gds   = "$flow/results/asap7/santolina/si/6_final.gds"

# Full load, as for the flow's database
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "idle_start_ns"

# ----------------------------------------------------------------------------
# What the ECO may change
# ----------------------------------------------------------------------------

# The ECO reroutes clock nets under a rule, adds hold buffers (si_hold_*)
# and swaps Vt variants (plan, section 16). Ports, pins and their order, the
# outline, the logic (buffers and sizes aside), the clock tree and every
# start cell's place stay as in the flow's final database. The new
# buffers take free sites and move no start cell, so the placement check
# needs no exception (an exception that matches no change fails it).
[frozen]
start  = "$flow/results/asap7/santolina/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
reason = "the release is an ECO on the flow's final database: clock nets routed again under a rule, hold buffers in free sites and Vt swaps"

# ----------------------------------------------------------------------------
# Goals of the ECO, from the cause of the hold loss (plan, section 16)
# ----------------------------------------------------------------------------

# Hold buffers on the data paths of the endpoints under 0 in the window of
# the flow's final database, at most two for each of its 118
# (scripts/coupling_bound.tcl on the flow's extraction, runs, record 22),
# the rule that release 1.3's ECO was held to with release 1.2's 87.
[[goal]]
figure = "cells_added"
max    = 236

# Nets routed again: the 95 clock nets that take the rule and the 6,671
# data nets that couple to them in the flow's extraction, which the rule
# step opens and routes with them (runs, record 22), and the two nets of
# each buffer of the goal above
[[goal]]
figure = "nets_rerouted"
max    = 7238
