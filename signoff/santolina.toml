# ============================================================================
# santolina.toml : sign-off configuration of release 1.4, the flow's
#                  final database
# ============================================================================

include = ["signoff/santolina.limits.toml", "signoff/santolina_common.toml"]

# Release 1.4 is the final database of the stages up to `make final`, and
# the start of release 1.5, the signal-integrity ECO on it (`make eco_si`,
# signoff/santolina_si.toml). Release 1.4's hand-off views are committed at
# its own commit (README); handoff/ holds release 1.5's. CI's function and
# early checks use this configuration too.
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

# ----------------------------------------------------------------------------
# Goals of release 1.4, against release 1.3 (plan, sections 14 and 15);
# signoff/santolina_si.toml holds release 1.5 to them too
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
# at most 2,250 removes from its 4,533 (scripts/hold_cause.tcl counts the
# hold buffers themselves in make signoff)
[[goal]]
figure = "placed_cells"
max    = 50103
