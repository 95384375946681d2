# ============================================================================
# santolina_idle.toml : power of the santolina macro while idle
# ============================================================================

# Run with --only power. In the idle segment of the workload run, receive
# is disabled with LOOP and COMMIT_EN set and a loop update parked in its
# capture, the sample bus toggles with valid low, and clk_cfg runs.

include = ["signoff/santolina.limits.toml", "signoff/santolina_common.toml"]

# The flow's variant whose final database is judged: si, the release's
# signal-integrity ECO, or base, the flow's final database before it
# (-D variant=base)
[vars]
variant = "si"

[files]
synth = "$flow/results/asap7/santolina/base/1_2_yosys.v"
odb   = "$flow/results/asap7/santolina/$variant/6_final.odb"
gds   = "$flow/results/asap7/santolina/$variant/6_final.gds"

[power]
workload = "test=workload"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"
