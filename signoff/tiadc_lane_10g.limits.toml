# tiadc_lane_10g: the specification's limits for one calibration lane at the 10 GS/s grade
# ADC_HI at 1.25 GHz; setup uncertainty 3% of the period; port budgets at the
# 1.125 GHz grade's shares of the period (input 40%, indices and trim 45%)
kind = "block"
kit = "asap7"
cells = 52000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["ADC_HI*", "clk_hi"]
modes = ["func_hi", "func_lo"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["ADC_LO*", "clk_lo"]
modes = ["func_hi", "func_lo"]
period_ns = 1.33333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = ["SCAN_CLK*", "scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["adc_data"]
modes = ["func_hi"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["adc_data"]
modes = ["func_lo"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = ["adc_index", "adc_trim"]
modes = ["func_hi"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["adc_index", "adc_trim"]
modes = ["func_lo"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["clk_hi", "clk_lo", "adc_data"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["adc_index", "adc_trim"]
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 8

# the 1.125 GHz grade's outline: both grades are one layout
[[goal]]
figure = "die_area_um2"
max = 9500
