# ------------------------------------------------------------------------------
# pins.tcl  Lane pins: converter south, top interface north
# ------------------------------------------------------------------------------

source $::env(COMMON_FLOW_DIR)/pins.tcl

set pin_length 0.288
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set corner_keep 1.0

# ------------------------------------------------------------------------------
# South edge: converter
# ------------------------------------------------------------------------------
# Each sub-ADC's data port and trim sit together, sub-ADCs 0-4 west and 5-9
# east of the clocks; the slot indices lie next to the clock pins.
proc sub_adc_pins { j } {
  concat [bus_bits adc_data [expr { 12 * $j }] [expr { 12 * $j + 11 }]] \
    [bus_bits adc_trim [expr { 8 * $j }] [expr { 8 * $j + 7 }]]
}

set south {}
for { set j 0 } { $j < 5 } { incr j } {
  lappend south {*}[sub_adc_pins $j]
}
lappend south {*}[bus_bits adc_index 0 15]
lappend south - - {*}[scalar_port clk_hi] - - {*}[scalar_port clk_lo] - -
lappend south {*}[bus_bits adc_index 16 31]
for { set j 5 } { $j < 10 } { incr j } {
  lappend south {*}[sub_adc_pins $j]
}

place_edge_row $south south M5 $corner_keep [expr { $die_width - $corner_keep }] \
  $pin_length

# ------------------------------------------------------------------------------
# North edge: output to the top, configuration, test
# ------------------------------------------------------------------------------
set north {}
lappend north {*}[scalar_port scan_clk] {*}[scalar_port test_mode] {*}[scalar_port scan_en]
lappend north {*}[bus_bits scan_in 0 3] {*}[bus_bits scan_out 0 3]
lappend north {*}[scalar_port rst_n] {*}[bus_bits lane_id 0 2]
lappend north {*}[scalar_port rate_lo] {*}[scalar_port enable]
lappend north {*}[scalar_port cfg_req] {*}[scalar_port cfg_write]
lappend north {*}[bus_bits cfg_addr 0 5] {*}[bus_bits cfg_wdata 0 31]

lappend north {*}[bus_bits out_data 0 47]
lappend north - - {*}[scalar_port out_clk] - -
lappend north {*}[scalar_port out_valid] {*}[scalar_port out_rst_n]
lappend north {*}[bus_bits out_data 48 95]

lappend north {*}[scalar_port cfg_ack] {*}[bus_bits cfg_rdata 0 31]

place_edge_row $north north M5 $corner_keep [expr { $die_width - $corner_keep }] \
  $pin_length

check_all_pins_placed
