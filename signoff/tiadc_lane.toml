# ------------------------------------------------------------------------------
# tiadc_lane.toml  Sign-off configuration of the calibration lane
# ------------------------------------------------------------------------------
include = "signoff/tiadc_lane.limits.toml"
design  = "designs/tiadc_lane.json"

[files]
synth = "build/tiadc_lane/synth/tiadc_lane.v"
def   = "build/tiadc_lane/final/tiadc_lane.def"
gds   = "build/tiadc_lane/final/tiadc_lane.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func_hi"
sdc  = ["constraints/tiadc_lane/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc  = ["constraints/tiadc_lane/func_lo.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiadc_lane/shift.sdc"]
