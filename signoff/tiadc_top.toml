# ------------------------------------------------------------------------------
# tiadc_top.toml  Sign-off configuration of the converter back end
# ------------------------------------------------------------------------------
include = ["signoff/tiadc_top.limits.toml", "signoff/tiadc_top.common.toml"]
design  = "designs/tiadc_top.json"

[files]
synth = "build/tiadc_top/synth/tiadc_top.v"
def   = "build/tiadc_top/final/tiadc_top.def"
gds   = "build/tiadc_top/final/tiadc_top.gds"
