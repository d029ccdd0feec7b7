# ------------------------------------------------------------------
# brx.toml  Sign-off configuration of the receiver block
# ------------------------------------------------------------------

include = "signoff/brx.limits.toml"
design  = "design.json"
related_clocks = [["clk", "axi_clk"]]

# ------------------------------------------------------------------
# Files from the flow
# ------------------------------------------------------------------

[files]
synth = "build/flow/synth/brx.v"
def   = "build/flow/final/brx.def"
gds   = "build/flow/final/brx.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/brx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brx_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets in mode shift, set in the interface specification
# ------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "outside reset pins, asserted asynchronously and released through brx_reset_sync"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "registers are whole 32-bit words, so the interface specification ignores the two low address bits, the byte strobes and the protection bits"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Release 2.0 power on the workload at TT, with the clock gates of the
# SRAMs and idle units
[[goal]]
figure = "power_mw"
max    = 230
