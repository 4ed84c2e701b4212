# ----------------------------------------------------------------------------
# func_hi_typo.sdc  Main lane mode with one misspelled port
# ----------------------------------------------------------------------------
# The placement gate must fail on this file: the input delay names cfg_wdatta,
# which matches no port, so the command constrains nothing.
set sdc_mode func_hi
source [file join $::env(CONSTRAINTS_DIR) tiadc_lane func_hi.sdc]

set_input_delay 100 -clock ADC_HI [get_ports cfg_wdatta*]
