# ------------------------------------------------------------------
# brx_overrun.toml  Sign-off of release 2.1, the overrun flag ECO
# ------------------------------------------------------------------

include = "signoff/brx.limits.toml"
design  = "build/eco/design.json"
related_clocks = [["clk", "axi_clk"]]

# ------------------------------------------------------------------
# Files from the flow
# ------------------------------------------------------------------

[files]
synth = "build/eco/synth/brx.v"
def   = "build/eco/final/brx.def"
gds   = "build/eco/final/brx.gds"

# ------------------------------------------------------------------
# Frozen release 2.0 layout
# ------------------------------------------------------------------

# The patch takes spare cells of release 2.0 and joins them by new wires.
# The router moves neighbouring wires on M1 to M7 where the new ones pass,
# so only the supply layers above are kept unchanged.
[frozen]
start  = "build/flow/final/brx.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only ECO: spare cells of release 2.0 rewired for the overrun flag, new wires on M1 to M7"

# ------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Release 2.0's power goal on the workload at TT
[[goal]]
figure = "power_mw"
max    = 230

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
