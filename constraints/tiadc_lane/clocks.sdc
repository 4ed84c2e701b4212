# ----------------------------------------------------------------------------
# clocks.sdc  Lane clocks, clock selection and margins
# ----------------------------------------------------------------------------
# Times in ps. Read through a mode file, which sets sdc_mode.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# SPEED_GRADE is the lane's sample rate in GS/s: 9 for the specification's
# 1.125 GHz high rate, 10 for the 1.25 GHz grade. The high-rate period is
# eight samples; the low rate stays at 750 MHz in both grades. Budgets and
# crossing bounds follow from the periods.
set speed_grade 9
if {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
}
if {$speed_grade ni {9 10}} {
  error "SPEED_GRADE is $speed_grade, not 9 or 10"
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Both converter clocks are defined in both functional modes, because the
# clock switch keeps synchronisers on each raw source.
set hi_period   [format %.2f [expr {8000.0 / $speed_grade}]]
set lo_period   1333.33
set scan_period 10000.0

if {$sdc_mode eq "shift"} {
  create_clock -name SCAN_CLK -period $scan_period [get_ports scan_clk]
} else {
  create_clock -name ADC_HI -period $hi_period [get_ports clk_hi]
  create_clock -name ADC_LO -period $lo_period [get_ports clk_lo]
}

# ----------------------------------------------------------------------------
# Clock selection
# ----------------------------------------------------------------------------
# The switch gates each source with an ICG and merges the two in an OR gate,
# ahead of the test multiplexer. The idle source's input of the OR gate is
# held at 0, because OpenSTA passes no edge through an ICG whose enable is
# held at 1.
set merge_cell  [get_full_name [get_cells -hierarchical *u_clock_switch.u_merge]]
set hi_merge_in [get_pins $merge_cell/A]
set lo_merge_in [get_pins $merge_cell/B]

switch $sdc_mode {
  func_hi {
    # lane runs on the high-rate source, the gated low-rate clock is idle
    set_case_analysis 0 $lo_merge_in
    # functional mode, scan shift off
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set lane_clock ADC_HI
    set clock_port clk_hi
  }
  func_lo {
    # lane runs on the low-rate source, the gated high-rate clock is idle
    set_case_analysis 0 $hi_merge_in
    # functional mode, scan shift off
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set lane_clock ADC_LO
    set clock_port clk_lo
  }
  shift {
    # scan_clk reaches every register through the test multiplexer, shifting
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    # converter and system clocks are held low while the chains shift
    set_case_analysis 0 [get_ports {clk_hi clk_lo}]
    set lane_clock SCAN_CLK
    set clock_port scan_clk
  }
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------
# out_clk is the switched clock, taken right after the test multiplexer. The
# top clocks the write side of its FIFO with it, so the lane's outputs to the
# top are timed against this pin.
set forwarded_clock ${lane_clock}_OUT
# the switched clock at out_clk
create_generated_clock -name $forwarded_clock -master_clock $lane_clock \
  -source [get_ports $clock_port] -divide_by 1 [get_ports out_clk]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# Setup uncertainty is 3% of the period, hold uncertainty 8 ps, for the source
# and for the clocks generated from it.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[string match ADC_HI* $name]} {
    set period $hi_period
  } elseif {[string match ADC_LO* $name]} {
    set period $lo_period
  } else {
    set period $scan_period
  }
  set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 100.0) / 100.0}] $clock
  set_clock_uncertainty -hold  8.0 $clock
}

# on-chip variation, cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
