# ============================================================================
# santolina_common.toml : settings shared by the santolina configurations
# ============================================================================

design  = "design.json"
patience = 4

# clk_cfg is clk_core divided by two in the chip's clock controller, with
# rising edges aligned at the pins, so the two are timed as synchronous.
related_clocks = [["clk_core", "clk_cfg"]]

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

# The flow's build folder, which -D flow=... moves for a run of its own.
# Each configuration names its own database and stream under [files].
[vars]
flow = "build/flow"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/santolina.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/santolina.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The chip's clock tree drives the clock pins with a large buffer.
[[timing.port]]
name   = "clk_*"
driver = "BUFx8_ASAP7_75t_L"

# In shift mode the functional ports keep their func budgets.
[[timing.port]]
name     = "sample_in_*"
modes    = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "sample_out_*"
modes     = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Scan ports reach a tester through the chip's pad ring, 3 ns each way of
# the 10 ns shift period. In func mode they carry nothing, and a budget of
# 300 ps keeps their paths timed.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Loads: the channelizer's input next to the east edge, the interconnect's
# register slice across the die, and the scan pad ring
[[timing.port]]
name    = "sample_out_*"
load_ff = 3

[[timing.port]]
name    = "s_axi_*"
load_ff = 6

[[timing.port]]
name    = "scan_*"
load_ff = 4

# Every other input is driven by a modest buffer of the neighbouring block.
[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Macros and their plain-overwrite models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/sram/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/sram/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/sram/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/sram/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "reset pins from the chip's reset controller, each synchronized by two flip-flops on its own clock"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and port buffers are added after synthesis, at the floorplan and after global placement"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of every response is 0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the mixed scan chain passes from clk_cfg to clk_core flip-flops"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "qec_regs"
text   = ["default: cfg_state <= CFG_IDLE;", "default: core_state <= CORE_IDLE;"]
reason = "cfg_state_t and core_state_t have unnamed codes, which only a scan load or an upset can produce; the default arm returns such a code to idle, and no input sequence reaches it"

[[coverage.exclude]]
module = "qec_twiddle_rom"
text   = ["default: quarter_wave"]
reason = "the table index is an offset from 0 to 31 or 32 minus it, so it never exceeds 32"

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# The chip's bumps stand in a square array at 43.2 um, twice the M9 strap
# pitch, with VDD and VSS alternating like a checkerboard, so each bump lands
# on one VDD and VSS strap pair of the macro. Each bump is a 16 um pad, fed
# here at three points, 6 um apart, along its own net's strap under the pad.
[power]
sources.VDD = [
    ["M9", 29.76, 9.12], ["M9", 29.76, 15.12], ["M9", 29.76, 21.12],
    ["M9", 116.16, 9.12], ["M9", 116.16, 15.12], ["M9", 116.16, 21.12],
    ["M9", 72.96, 52.32], ["M9", 72.96, 58.32], ["M9", 72.96, 64.32],
    ["M9", 159.36, 52.32], ["M9", 159.36, 58.32], ["M9", 159.36, 64.32],
    ["M9", 29.76, 95.52], ["M9", 29.76, 101.52], ["M9", 29.76, 107.52],
    ["M9", 116.16, 95.52], ["M9", 116.16, 101.52], ["M9", 116.16, 107.52],
]
sources.VSS = [
    ["M9", 70.96, 9.12], ["M9", 70.96, 15.12], ["M9", 70.96, 21.12],
    ["M9", 157.36, 9.12], ["M9", 157.36, 15.12], ["M9", 157.36, 21.12],
    ["M9", 27.76, 52.32], ["M9", 27.76, 58.32], ["M9", 27.76, 64.32],
    ["M9", 114.16, 52.32], ["M9", 114.16, 58.32], ["M9", 114.16, 64.32],
    ["M9", 70.96, 95.52], ["M9", 70.96, 101.52], ["M9", 70.96, 107.52],
    ["M9", 157.36, 95.52], ["M9", 157.36, 101.52], ["M9", 157.36, 107.52],
]
