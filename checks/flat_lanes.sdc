# ----------------------------------------------------------------------------
# flat_lanes.sdc  Lane constraints inside each lane of the flat top
# ----------------------------------------------------------------------------
# Times in ps. Read after the top's mode file, which sets sdc_mode, lanes,
# rate and crossing_bound.

# ----------------------------------------------------------------------------
# Clock selection in each lane
# ----------------------------------------------------------------------------
# The lane's own constraints hold the idle source's input of its merge gate
# at 0. The top's views stand for that with disabled arcs, which a flat
# netlist does not have.
foreach lane $lanes {
  set switch u_lane$lane/u_clock_switch
  switch $sdc_mode {
    func_hi {
      set_case_analysis 0 [get_pins $switch.u_merge/B]
    }
    func_lo {
      set_case_analysis 0 [get_pins $switch.u_merge/A]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock switch crossings in each lane
# ----------------------------------------------------------------------------
# The same bounds as the lane's own, with the top's names of its clocks
if {$sdc_mode ne "shift"} {
  foreach lane $lanes {
    set switch u_lane$lane/u_clock_switch
    set hi_clock [get_clocks ADC_HI_$lane]
    set lo_clock [get_clocks ADC_LO_$lane]

    set_max_delay -ignore_clock_latency $crossing_bound -from $lo_clock -to [get_cells $switch.rel_b_meta_a*]
    set_false_path -hold -from $lo_clock -to [get_cells $switch.rel_b_meta_a*]
    set_max_delay -ignore_clock_latency $crossing_bound -from $hi_clock -to [get_cells $switch.rel_a_meta_b*]
    set_false_path -hold -from $hi_clock -to [get_cells $switch.rel_a_meta_b*]

    set lo_side [get_cells [list $switch.own_b* $switch.sel_b_sync*]]
    set hi_side [get_cells [list $switch.own_a* $switch.sel_a_sync*]]
    set_max_delay -ignore_clock_latency $crossing_bound -from $lo_side -to $hi_clock
    set_false_path -hold -from $lo_side -to $hi_clock
    set_max_delay -ignore_clock_latency $crossing_bound -from $hi_side -to $lo_clock
    set_false_path -hold -from $hi_side -to $lo_clock
  }
}

# ----------------------------------------------------------------------------
# Requests and levels into the lanes
# ----------------------------------------------------------------------------
# The top bounds these at the lane pins, which end no path in a flat
# netlist, so they are bounded through the pins here, from the top's register
# to the lane's.
#
# The requester loads write, address and data at the start of an access and
# raises the request at least one PCLK period later; the lane reads the
# fields only after its synchronised request. A field may therefore take up
# to one PCLK period longer than the request, and is bounded by that period,
# as the read data on the way back is. The request and the levels keep the
# fast-clock bound.
if {$sdc_mode ne "shift"} {
  set lane_levels [get_pins {u_lane*/cfg_req u_lane*/rate_lo u_lane*/enable}]
  # request level, rate_lo, enable: synchronised in the lanes
  set_max_delay -ignore_clock_latency $crossing_bound -through $lane_levels
  # request level, rate_lo, enable: no hold check into a synchroniser
  set_false_path -hold -through $lane_levels

  set lane_fields [get_pins {u_lane*/cfg_write u_lane*/cfg_addr* u_lane*/cfg_wdata*}]
  # request fields: loaded a PCLK period before the request rises
  set_max_delay -ignore_clock_latency $response_bound -through $lane_fields
  # request fields: qualified by the synchronised request
  set_false_path -hold -through $lane_fields
}

# ----------------------------------------------------------------------------
# Converter inputs in shift
# ----------------------------------------------------------------------------
# scan_en is held at 1 in shift, so the scan multiplexer inside each lane's
# input register passes SI, and the converter data at D is never captured.
# The cell's hold check at D carries no condition on SE, hence the false
# path. The scan shift simulation drives fresh random converter data at every
# shift cycle and compares the output of every chain, which shows it.
if {$sdc_mode eq "shift"} {
  set_false_path -hold -from [get_ports adc*_data*] -to [get_pins u_lane*/u_input.port_data*/D]
}
