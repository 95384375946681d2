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

[files]
synth = "build/flow/results/asap7/santolina/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/santolina/base/6_final.odb"
gds   = "build/flow/results/asap7/santolina/base/6_final.gds"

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

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in shift mode the reset pins are held inactive and the synchronizer flip-flops shift scan data through their scan inputs"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and port buffers are added after synthesis, at the floorplan and after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the mixed scan chain passes from clk_cfg to clk_core flip-flops"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "qec_regs"
text   = ["default: begin"]
reason = "every state code of the two transfer state machines is named in its case, so the default arms only recover an illegal code that no input sequence produces"

[[coverage.exclude]]
module = "qec_twiddle_rom"
text   = ["default: quarter_wave"]
reason = "the table index is an offset from 0 to 31 or 32 minus it, so it never exceeds 32"
