# tiadc_top_10g: the specification's limits for the converter back end at the 10 GS/s grade
# ADC_HI and DSP_HI at 1.25 GHz; setup uncertainty 3% of the period; port budgets
# at the 1.125 GHz grade's shares of the period (input 40%, indices and trim 45%,
# DSP bus 50%)
kind = "block"
kit = "asap7"
cells = 38000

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
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# the specification's 3 mW per SRAM at 1.125 GHz, scaled to 1.25 GHz
[power]
macro_mw = { fakeram_256x64 = 3.33 }

[[timing.clock]]
name = ["ADC_HI*", "adc*_clk_hi"]
modes = ["func_hi", "func_lo"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["ADC_LO*", "adc*_clk_lo"]
modes = ["func_hi", "func_lo"]
period_ns = 1.33333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = ["DSP_HI*", "dsp_clk_hi"]
modes = ["func_hi", "func_lo"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["DSP_LO*", "dsp_clk_lo"]
modes = ["func_hi", "func_lo"]
period_ns = 1.33333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = ["PCLK*", "pclk"]
modes = ["func_hi", "func_lo"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["SCAN_CLK*", "scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["adc*_data"]
modes = ["func_hi"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["adc*_data"]
modes = ["func_lo"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = ["adc*_index", "adc*_trim"]
modes = ["func_hi"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["adc*_index", "adc*_trim"]
modes = ["func_lo"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["dsp_data", "dsp_valid"]
modes = ["func_hi"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["dsp_data", "dsp_valid"]
modes = ["func_lo"]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr", "irq"]
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["adc*_index", "adc*_trim"]
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 64

# the 1.125 GHz grade's outline: both grades are one layout
[[goal]]
figure = "die_area_um2"
max = 156000
