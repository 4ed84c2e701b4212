# ----------------------------------------------------------------------------
# clocks.sdc  Top clocks, clock selection and margins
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
# Each lane takes both converter clocks, and the DSP switch both synthesizer
# clocks, so all are defined in both functional modes.
set hi_period   [format %.2f [expr {8000.0 / $speed_grade}]]
set lo_period   1333.33
set apb_period  10000.0
set scan_period 10000.0
set lanes       {0 1 2 3 4 5 6 7}

if {$sdc_mode eq "shift"} {
  create_clock -name SCAN_CLK -period $scan_period [get_ports scan_clk]
} else {
  foreach lane $lanes {
    create_clock -name ADC_HI_$lane -period $hi_period [get_ports adc${lane}_clk_hi]
    create_clock -name ADC_LO_$lane -period $lo_period [get_ports adc${lane}_clk_lo]
  }
  create_clock -name DSP_HI -period $hi_period  [get_ports dsp_clk_hi]
  create_clock -name DSP_LO -period $lo_period  [get_ports dsp_clk_lo]
  create_clock -name PCLK   -period $apb_period [get_ports pclk]
}

# ----------------------------------------------------------------------------
# Clock selection
# ----------------------------------------------------------------------------
# The DSP switch gates each source with an ICG and merges the two in an OR
# gate. The idle source's input of the OR gate is held at 0, because OpenSTA
# passes no edge through an ICG whose enable is held at 1.
set merge_cell  [get_full_name [get_cells -hierarchical *u_dsp_clock.u_merge]]
set hi_merge_in [get_pins $merge_cell/A]
set lo_merge_in [get_pins $merge_cell/B]

switch $sdc_mode {
  func_hi {
    # DSP domain runs on the high-rate source, the gated low-rate clock is idle
    set_case_analysis 0 $lo_merge_in
    # functional mode, scan shift off
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set rate        HI
    set dsp_clock   DSP_HI
  }
  func_lo {
    # DSP domain runs on the low-rate source, the gated high-rate clock is idle
    set_case_analysis 0 $hi_merge_in
    # functional mode, scan shift off
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set rate        LO
    set dsp_clock   DSP_LO
  }
  shift {
    # scan_clk reaches every register through the test multiplexers, shifting
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    # converter and system clocks are held low while the chains shift
    set_case_analysis 0 [get_ports {adc*_clk_hi adc*_clk_lo dsp_clk_hi dsp_clk_lo pclk}]
    set dsp_clock   SCAN_CLK
  }
}

# ----------------------------------------------------------------------------
# Lane clocks at the FIFOs
# ----------------------------------------------------------------------------
# Each lane forwards its switched clock on out_clk, which clocks the write
# side of its FIFO. The lane's view carries an arc from every source to that
# pin, so one clock is created there for the source of the mode.
foreach lane $lanes {
  set lane_pin [get_pins u_lane$lane/out_clk]
  if {$sdc_mode eq "shift"} {
    # the lane's scan clock at its FIFO
    create_generated_clock -name SCAN_CLK_${lane}_FIFO -master_clock SCAN_CLK \
      -source [get_ports scan_clk] -divide_by 1 $lane_pin
  } else {
    set source [string tolower $rate]
    # the lane's converter clock of the mode at its FIFO
    create_generated_clock -name ADC_${rate}_${lane}_FIFO -master_clock ADC_${rate}_$lane \
      -source [get_ports adc${lane}_clk_$source] -divide_by 1 $lane_pin
  }
}

# ----------------------------------------------------------------------------
# Lane sources behind each lane's clock switch
# ----------------------------------------------------------------------------
# The lane's view has arcs from clk_hi, clk_lo and scan_clk to out_clk and to
# its outputs, and checks against each on its inputs. Inside the lane, case
# analysis leaves only the mode's source; at the top the idle converter
# clock's arcs are disabled to the same effect, and scan_clk is held low.
if {$sdc_mode ne "shift"} {
  set idle_source [expr {$rate eq "HI" ? "clk_lo" : "clk_hi"}]
  foreach lane $lanes {
    # lane switch on the mode's source: no arc from the idle source is live
    set_disable_timing -from $idle_source [get_cells u_lane$lane]
  }

  # scan_clk is held low outside the shift mode, and each test multiplexer
  # passes the functional clock while test_mode is 0
  set_case_analysis 0 [get_ports scan_clk]
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# Setup uncertainty is 3% of the period, hold uncertainty 8 ps, for every
# source and for the clocks generated from it.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[string match *_HI* $name]} {
    set period $hi_period
  } elseif {[string match *_LO* $name]} {
    set period $lo_period
  } else {
    set period $apb_period
  }
  set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 100.0) / 100.0}] $clock
  set_clock_uncertainty -hold  8.0 $clock
}

# on-chip variation, cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The capture SRAMs have a typical view only, so they take 10%.
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late  -cell_delay 1.10 $sram
