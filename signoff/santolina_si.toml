# ============================================================================
# santolina_si.toml : sign-off configuration of release 1.5, the
#                     signal-integrity ECO on release 1.4
# ============================================================================
# The same locked limits and shared settings as signoff/santolina.toml, with
# the signal-integrity ECO's database (`make eco_si`, the flow's variant si),
# the [frozen] check against the flow's final database and the ECO's goals.
# `make signoff` runs this configuration on release 1.5 and
# signoff/santolina.toml on release 1.4.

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

# Delay cells at the endpoints under 0 in the window of release 1.4's
# database, at most two for each of its 118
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

# ----------------------------------------------------------------------------
# Goals of release 1.4 (signoff/santolina.toml), which release 1.5 keeps
# ----------------------------------------------------------------------------

# Standard-cell power at TT on the workload at most 95% of release 1.3's
# 16.388 mW
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 15.57

# Clock network power no higher than release 1.3's 5.849 mW
[[goal]]
figure = "clock_power_mw"
max    = 5.849

# Cells: release 1.3's 52,386 less the 2,283 hold buffers that the target of
# at most 2,250 removes from its 4,533
[[goal]]
figure = "placed_cells"
max    = 50103

# ----------------------------------------------------------------------------
# Hand-off views of release 1.5, from the ECO's database
# ----------------------------------------------------------------------------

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
