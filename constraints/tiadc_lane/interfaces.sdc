# ----------------------------------------------------------------------------
# interfaces.sdc  Lane port drivers, loads and budgets
# ----------------------------------------------------------------------------
# Times in ps, loads in fF. Read after clocks.sdc.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the lane's registers, which
# the helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set registers [at_mean_arrival $lane_clock]

# Shares of the mode's period, to the nearest ps: converter data in 40%,
# indices and trim out 45%
if {$sdc_mode eq "shift"} {
  set converter_in  4000.0
  set converter_out 4000.0
} else {
  set mode_period   [get_property [get_clocks $lane_clock] period]
  set converter_in  [expr {round(0.40 * $mode_period)}]
  set converter_out [expr {round(0.45 * $mode_period)}]
}

# converter
set converter_inputs  [get_ports adc_data*]
set converter_outputs [get_ports {adc_index* adc_trim*}]
set_input_delay  {*}$registers -max $converter_in  $converter_inputs
set_input_delay  {*}$registers -min 0.0            $converter_inputs
set_output_delay {*}$registers -max $converter_out $converter_outputs
set_output_delay {*}$registers -min 0.0            $converter_outputs

# lane to top
# The top captures these on out_clk, so they count from that pin. A word must
# settle within half a period of the edge there, and change only after it.
set lane_period [get_property [get_clocks $lane_clock] period]
set top_outputs [get_ports {out_data* out_valid out_rst_n}]
set_output_delay -clock $forwarded_clock -max [expr {0.5 * $lane_period}] $top_outputs
set_output_delay -clock $forwarded_clock -min 0.0                         $top_outputs

# test
# The scan ports stay on the clock of each mode, at half its period, so that
# they are timed before and after the chains are stitched.
set scan_budget [expr {0.5 * $lane_period}]
set_input_delay  {*}$registers -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$registers -min 0.0          [get_ports scan_in*]
set_output_delay {*}$registers -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$registers -min 0.0          [get_ports scan_out*]
