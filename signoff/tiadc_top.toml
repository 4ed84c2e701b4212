# ------------------------------------------------------------------------------
# tiadc_top.toml  Sign-off of the converter back end at 1.125 GHz, the specification's grade
# ------------------------------------------------------------------------------
include = ["signoff/tiadc_top.limits.toml", "signoff/tiadc_top.common.toml"]
design  = "designs/tiadc_top.json"

[files]
synth = "build/tiadc_top/synth/tiadc_top.v"
def   = "build/tiadc_top/final/tiadc_top.def"
gds   = "build/tiadc_top/final/tiadc_top.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# SPEED_GRADE sets the grade's periods, budgets and crossing bounds in the
# constraints.
[[mode]]
name = "func_hi"
sdc  = ["constraints/tiadc_top/func_hi.sdc"]
vars = { SPEED_GRADE = "9" }

[[mode]]
name = "func_lo"
sdc  = ["constraints/tiadc_top/func_lo.sdc"]
vars = { SPEED_GRADE = "9" }

[[mode]]
name = "shift"
sdc  = ["constraints/tiadc_top/shift.sdc"]
vars = { SPEED_GRADE = "9" }

# ------------------------------------------------------------------------------
# Hardened lane
# ------------------------------------------------------------------------------
# One lane layout and one set of views serve both grades; levels reads the
# lane's whole run at this grade.
[[macro]]
name   = "tiadc_lane"
lef    = "build/tiadc_lane/abstract/tiadc_lane.lef"
gds    = "build/tiadc_lane/final/tiadc_lane.gds"
lib    = { slow = "build/tiadc_lane/abstract/tiadc_lane_SS.lib", typical = "build/tiadc_lane/abstract/tiadc_lane_TT.lib", fast = "build/tiadc_lane/abstract/tiadc_lane_FF.lib" }
report = "build/signoff/tiadc_lane/report.json"
