# ----------------------------------------------------------------------------
# test_mode.sdc  Test multiplexer on scan_clk, no clock past the switch
# ----------------------------------------------------------------------------
create_clock -name ADC_HI -period 888.89 [get_ports clk_hi]

# the switched clock at out_clk
create_generated_clock -name ADC_HI_OUT -master_clock ADC_HI \
  -source [get_ports clk_hi] -divide_by 1 [get_ports out_clk]

# scan_clk is selected but not defined, so the switch output carries no clock
set_case_analysis 1 [get_ports test_mode]
