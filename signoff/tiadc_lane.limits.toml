# tiadc_lane: the specification's limits for one calibration lane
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
period_ns = 0.88889
uncertainty_ns = [0.008, 0.02667]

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
input_ns = [0.0, 0.356]

[[timing.port]]
name = ["adc_data"]
modes = ["func_lo"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = ["adc_index", "adc_trim"]
modes = ["func_hi"]
output_ns = [0.0, 0.400]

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

# outline at the specification's 58% utilization of the frozen netlist's cell area
[[goal]]
figure = "die_area_um2"
max = 9500
