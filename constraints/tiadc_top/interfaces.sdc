# ----------------------------------------------------------------------------
# interfaces.sdc  Top port drivers, loads and budgets
# ----------------------------------------------------------------------------
# Times in ps, loads in fF. Read after clocks.sdc.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set converter_outputs [get_ports {adc*_index* adc*_trim*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]
set_load 5.0  $converter_outputs

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which the
# helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl

# Each clock is measured once a reading, since every measure times the whole
# design.
unset -nocomplain ::clock_references
proc registers_of {clock} {
  if {![info exists ::clock_references($clock)]} {
    set ::clock_references($clock) [at_mean_arrival $clock]
  }
  return $::clock_references($clock)
}

# Shares of the mode's period, to the nearest ps: converter data in 40%,
# indices and trim out 45%, DSP bus out 50%
if {$sdc_mode eq "shift"} {
  set converter_in  4000.0
  set converter_out 4000.0
  set dsp_out       4000.0
} else {
  set mode_period   [expr {$rate eq "HI" ? $hi_period : $lo_period}]
  set converter_in  [expr {round(0.40 * $mode_period)}]
  set converter_out [expr {round(0.45 * $mode_period)}]
  set dsp_out       [expr {round(0.50 * $mode_period)}]
}

# converters, each on its own lane clock
foreach lane $lanes {
  if {$sdc_mode eq "shift"} {
    set registers [registers_of SCAN_CLK]
  } else {
    set registers [registers_of ADC_${rate}_$lane]
  }
  set inputs  [get_ports adc${lane}_data*]
  set outputs [get_ports "adc${lane}_index* adc${lane}_trim*"]
  set_input_delay  {*}$registers -max $converter_in  $inputs
  set_input_delay  {*}$registers -min 0.0            $inputs
  set_output_delay {*}$registers -max $converter_out $outputs
  set_output_delay {*}$registers -min 0.0            $outputs
}

# DSP bus
set registers   [registers_of $dsp_clock]
set dsp_outputs [get_ports {dsp_data* dsp_valid*}]
set_output_delay {*}$registers -max $dsp_out $dsp_outputs
set_output_delay {*}$registers -min 0.0      $dsp_outputs

# APB
set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
if {$sdc_mode eq "shift"} {
  set registers [registers_of SCAN_CLK]
} else {
  set registers [registers_of PCLK]
}
set_input_delay  {*}$registers -max 4000.0 $apb_inputs
set_input_delay  {*}$registers -min 0.0    $apb_inputs
set_output_delay {*}$registers -max 4000.0 $apb_outputs
set_output_delay {*}$registers -min 0.0    $apb_outputs

# test
# In shift the chains run on scan_clk at half its period. The functional modes
# bound them as asynchronous ports in crossings.sdc.
#
# The scan inputs take 20 ps more hold than the budget asks. Flat timing
# counts them from the mean of every SCAN_CLK register, the lanes' included,
# which lies up to 10 ps later at FF than the mean of the top's own, from
# which the flow repairs them.
if {$sdc_mode eq "shift"} {
  set registers [registers_of SCAN_CLK]
  set scan_hold_margin 20.0
  set_input_delay  {*}$registers -max 5000.0 [get_ports scan_in*]
  set_input_delay  {*}$registers -min [expr {-$scan_hold_margin}] [get_ports scan_in*]
  set_output_delay {*}$registers -max 5000.0 [get_ports scan_out*]
  set_output_delay {*}$registers -min 0.0    [get_ports scan_out*]
}
