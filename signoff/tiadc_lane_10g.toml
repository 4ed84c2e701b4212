# ------------------------------------------------------------------------------
# tiadc_lane_10g.toml  Sign-off of the calibration lane at 1.25 GHz, the 10 GS/s grade
# ------------------------------------------------------------------------------
include = ["signoff/tiadc_lane_10g.limits.toml", "signoff/tiadc_lane.common.toml"]
design  = "designs/tiadc_lane.json"

[files]
synth = "build/tiadc_lane/synth/tiadc_lane.v"
def   = "build/tiadc_lane/final/tiadc_lane.def"
gds   = "build/tiadc_lane/final/tiadc_lane.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# SPEED_GRADE sets the grade's periods, budgets and crossing bounds in the
# constraints.
[[mode]]
name = "func_hi"
sdc  = ["constraints/tiadc_lane/func_hi.sdc"]
vars = { SPEED_GRADE = "10" }

[[mode]]
name = "func_lo"
sdc  = ["constraints/tiadc_lane/func_lo.sdc"]
vars = { SPEED_GRADE = "10" }

[[mode]]
name = "shift"
sdc  = ["constraints/tiadc_lane/shift.sdc"]
vars = { SPEED_GRADE = "10" }

# ------------------------------------------------------------------------------
# Port budgets of the grade
# ------------------------------------------------------------------------------
# The lane-to-top outputs leave on the forwarded clock out_clk, at most
# half a period after it, so the top's FIFO write side keeps the
# other half.
[[timing.port]]
name      = ["out_data", "out_valid", "out_rst_n"]
modes     = ["func_hi"]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["out_data", "out_valid", "out_rst_n"]
modes     = ["func_lo"]
output_ns = [0.0, 0.6666]

# scan_out keeps half a period in the functional modes, where it carries
# the last flop of each chain.
[[timing.port]]
name      = ["scan_out"]
modes     = ["func_hi"]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func_lo"]
output_ns = [0.0, 0.6666]

[[timing.port]]
name      = ["scan_in"]
modes     = ["func_hi", "func_lo"]
input_ns  = [0.0, 0.4]
optional  = true
