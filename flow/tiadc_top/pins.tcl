# ------------------------------------------------------------------------------
# pins.tcl  Top pins: converters south, DSP bus north, control west
# ------------------------------------------------------------------------------

source $::env(COMMON_FLOW_DIR)/pins.tcl

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set pin_length 0.288
set corner_keep 1.0

# ------------------------------------------------------------------------------
# South edge: converter ports under their lane's pins
# ------------------------------------------------------------------------------
# Every top port that meets a lane pin on the lane's south edge takes that
# pin's place, layer and size, so the two shapes join at the die edge.
set aligned 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "tiadc_lane" } {
    continue
  }
  set lane_bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] == 0 } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { [$pin_box yMin] != $lane_bottom } {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
    set width [ord::dbu_to_microns [$pin_box dx]]
    set length [ord::dbu_to_microns [$pin_box dy]]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list $x 0] -pin_size [list $width $length] -force_to_die_boundary
      incr aligned
    }
  }
}
utl::info FLW 944 "$aligned converter ports aligned with their lane pins."

# ------------------------------------------------------------------------------
# North edge: DSP bus in lane order, DSP clocks at the centre
# ------------------------------------------------------------------------------
set north {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  lappend north {*}[bus_bits dsp_data [expr { 96 * $lane }] [expr { 96 * $lane + 95 }]]
  lappend north {*}[bus_bits dsp_valid $lane $lane]
  if { $lane == 3 } {
    lappend north - - {*}[scalar_port dsp_clk_hi] - - {*}[scalar_port dsp_clk_lo] - -
  }
}
place_edge_row $north north M5 $corner_keep [expr { $die_width - $corner_keep }] $pin_length

# ------------------------------------------------------------------------------
# West edge: resets, test and APB, above the lanes
# ------------------------------------------------------------------------------
set scan_chains [llength [get_ports -quiet scan_in*]]
set west {}
lappend west {*}[bus_bits adc_rst_n 0 7] {*}[scalar_port dsp_rst_n]
lappend west {*}[scalar_port test_mode] {*}[scalar_port scan_en] {*}[scalar_port scan_clk]
lappend west {*}[bus_bits scan_in 0 [expr { $scan_chains - 1 }]]
lappend west {*}[bus_bits scan_out 0 [expr { $scan_chains - 1 }]]
lappend west - - {*}[scalar_port pclk] - -
lappend west {*}[scalar_port presetn] {*}[scalar_port psel] {*}[scalar_port penable]
lappend west {*}[scalar_port pwrite] {*}[bus_bits paddr 0 15] {*}[bus_bits pwdata 0 31]
lappend west {*}[bus_bits prdata 0 31] {*}[scalar_port pready] {*}[scalar_port pslverr]
lappend west {*}[scalar_port irq]

set lane_height [ord::dbu_to_microns [[[ord::get_db] findMaster tiadc_lane] getHeight]]
place_edge_column $west west M4 [expr { $lane_height + 2 * $corner_keep }] \
  [expr { $die_height - 2 * $corner_keep }] $pin_length

check_all_pins_placed
