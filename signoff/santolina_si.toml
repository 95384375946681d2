# ============================================================================
# santolina_si.toml : sign-off configuration of release 1.3, the
#                     signal-integrity ECO on release 1.2
# ============================================================================
# The same locked limits and shared settings as signoff/santolina.toml, with
# the ECO's database (`make eco_si`, the flow's variant si) and the [frozen]
# check against release 1.2's final database.

include = ["signoff/santolina.limits.toml", "signoff/santolina_common.toml"]

[files]
synth = "$flow/results/asap7/santolina/base/1_2_yosys.v"
odb   = "$flow/results/asap7/santolina/si/6_final.odb"
gds   = "$flow/results/asap7/santolina/si/6_final.gds"

# Full load, as for release 1.2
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
# start cell's place stay as in release 1.2's final database. The new
# buffers take free sites and move no start cell, so the placement check
# needs no exception (an exception that matches no change fails it).
[frozen]
start  = "$flow/results/asap7/santolina/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
reason = "release 1.3 is an ECO on release 1.2's final database: clock nets routed again under a rule, hold buffers in free sites and Vt swaps"

# ----------------------------------------------------------------------------
# Goals of the ECO, from the cause of the hold loss (plan, section 16)
# ----------------------------------------------------------------------------

# Hold buffers on the data paths of the endpoints under 0 in release 1.2's
# window, at most two for each of the 87: the largest data-path loss
# (28.9 ps) is about two hold buffers' delay at FF.
[[goal]]
figure = "cells_added"
max    = 174

# Nets routed again: the 34 clock nets that take the rule, the 1,961 nets
# that couple to one of them in release 1.2's extraction (the router may
# move any of them), and the two nets of each of the 174 buffers at most
[[goal]]
figure = "nets_rerouted"
max    = 2343

# ----------------------------------------------------------------------------
# Hand-off views of release 1.3, from the ECO's database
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
