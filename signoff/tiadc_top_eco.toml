# ------------------------------------------------------------------------------
# tiadc_top_eco.toml  Sign-off configuration of the capture ECO
# ------------------------------------------------------------------------------
include = ["signoff/tiadc_top.limits.toml", "signoff/tiadc_top.common.toml"]
design  = "designs/tiadc_top_eco.json"

# synth is the patched RTL's netlist, so equiv proves the ECO layout against
# the new function.
[files]
synth = "build/tiadc_top_eco/synth/tiadc_top.v"
def   = "build/tiadc_top_eco/final/tiadc_top.def"
gds   = "build/tiadc_top_eco/final/tiadc_top.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------
# Left out of keep, since the ECO changes them:
#   netlist      the capture unit gains registers and gates, and loses the
#                cells of the cones it replaces
#   logic        the new registers and next-state logic are a change of
#                function, not of sizes or buffers
#   base_layers  the new cells are placed on the base layers
#
# except: the 22 added flops join the DSP clock tree (clock_tree), and the 23
# cells of the old running, done and read-back cones that drive nothing after
# the change are removed (placement). Fill cells under the added cells are not
# counted by the placement item.
[frozen]
start  = "build/tiadc_top/final/tiadc_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_capture.post_*",
          "_38256_", "_38257_", "_38276_", "_38278_", "_38280_", "_38282_", "_38284_", "_38286_",
          "_38288_", "_38290_", "_38292_", "_38294_", "_40719_", "_40720_", "_40721_", "_40722_",
          "_40723_", "_40724_", "_40725_", "load_slew12741", "load_slew13040", "rebuffer4357",
          "rebuffer7446"]
reason = "the ECO adds the post-trigger count to the capture unit on release 1.2's routed top, so netlist, logic and base_layers change by its nature and are not kept; except names the 22 flops that join the DSP clock tree and the 23 cells of the replaced cones that the ECO removes once they drive nothing"

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------
# The netlist comparison (flow/eco/compare_netlists.py) finds 22 new registers
# and 13 changed ones (running, done, and the DSP read data bits 13 and 20 to
# 29) and copies their cones from the patched netlist: 189 gates and the 22
# flops. The ECO adds no repair buffer.
[[goal]]
figure = "cells_added"
max    = 211

# The old cones of the 13 changed registers, as far as nothing else reads
# them: 19 gates and 4 repair buffers
[[goal]]
figure = "cells_removed"
max    = 23

[[goal]]
figure = "cells_resized"
max    = 0

# Every start cell stays locked while the added cells are placed
[[goal]]
figure = "cells_moved"
max    = 0

# 332 nets change a pin: the 211 new cells' nets, their leaf register
# outputs, the 13 old D nets and the swept cones' inputs, the 23 chain links
# and the clock and scan enable leaves of the new flops. The router may move
# neighbours of those; a fifth more is allowed for them.
[[goal]]
figure = "nets_rerouted"
max    = 400
