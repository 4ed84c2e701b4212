create_clock -name ADC_HI -period 200 [get_ports clk]
set_input_delay 30 -clock ADC_HI [get_ports a]
set_output_delay 0 -clock ADC_HI [get_ports y]
