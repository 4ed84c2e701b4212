# ----------------------------------------------------------------------------
# small.sdc  One clock for the small clock-tree cases
# ----------------------------------------------------------------------------
create_clock -name ADC_HI -period 888.89 [get_ports clk_hi]
