# ------------------------------------------------------------------------------
# tiadc_top.toml  Sign-off configuration of the converter back end
# ------------------------------------------------------------------------------
include = "signoff/tiadc_top.limits.toml"
design  = "designs/tiadc_top.json"

[files]
synth = "build/tiadc_top/synth/tiadc_top.v"
def   = "build/tiadc_top/final/tiadc_top.def"
gds   = "build/tiadc_top/final/tiadc_top.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func_hi"
sdc  = ["constraints/tiadc_top/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc  = ["constraints/tiadc_top/func_lo.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiadc_top/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------
# In shift every port is timed on SCAN_CLK, with 4 ns each way.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n", "presetn", "adc_rst_n"]
reason = "each domain's reset, asserted asynchronously and released through reset_sync in that domain"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's SRAM model ORs each write into the old word; the bench's model
# writes plainly, as the macro does.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "tiadc_lane"
lef  = "build/tiadc_lane/abstract/tiadc_lane.lef"
gds  = "build/tiadc_lane/final/tiadc_lane.gds"
lib  = { slow = "build/tiadc_lane/abstract/tiadc_lane_SS.lib", typical = "build/tiadc_lane/abstract/tiadc_lane_TT.lib", fast = "build/tiadc_lane/abstract/tiadc_lane_FF.lib" }
