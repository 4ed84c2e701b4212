# ----------------------------------------------------------------------------
# short_high.sdc  High phase of 380 ps at the clock port
# ----------------------------------------------------------------------------
create_clock -name ADC_HI -period 888.89 -waveform {0 380} [get_ports clk_hi]

# the switched clock at out_clk
create_generated_clock -name ADC_HI_OUT -master_clock ADC_HI \
  -source [get_ports clk_hi] -divide_by 1 [get_ports out_clk]
