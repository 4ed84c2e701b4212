# ----------------------------------------------------------------------------
# crossings.sdc  Lane asynchronous ports and clock crossings
# ----------------------------------------------------------------------------
# Times in ps. Read after interfaces.sdc.
#
# Every crossing is bounded to one high-rate period, measured without clock
# latency, and has no hold check. The bound keeps each crossing within one
# cycle of the fastest receiving clock, which the synchronisers and the
# handshakes below assume.
set crossing_bound $hi_period

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously and is released in each domain through that
# domain's two-flop reset synchroniser.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# rst_n: asynchronous, released through the reset synchronisers
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Configuration from the top
# ----------------------------------------------------------------------------
# rate_lo is a quasi-static level from the DSP domain, taken by the clock
# switch through a two-flop synchroniser on each source, and by a third one on
# the lane clock that holds the selector idle until the switch is done.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rate_lo]
# rate_lo: asynchronous level, two-flop synchronisers
set_false_path -hold -from [get_ports rate_lo]

# enable is a quasi-static level from the DSP domain, taken through a two-flop
# synchroniser on the lane clock and one more flop.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports enable]
# enable: asynchronous level, two-flop synchroniser
set_false_path -hold -from [get_ports enable]

# lane_id is tied to the instance number at the top and never changes.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports lane_id*]
# lane_id: static, tied at the top
set_false_path -hold -from [get_ports lane_id*]

# cfg_req is the four-phase request level, taken through a two-flop
# synchroniser on the lane clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports cfg_req]
# cfg_req: asynchronous level, two-flop synchroniser
set_false_path -hold -from [get_ports cfg_req]

# The request's write, address and data are held from before cfg_req rises
# until cfg_ack falls, so they are read only after the synchronised request.
set request_data [get_ports {cfg_write cfg_addr* cfg_wdata*}]
# cfg_write, cfg_addr, cfg_wdata: held while the request is up
set_max_delay -ignore_clock_latency $crossing_bound -from $request_data
# cfg_write, cfg_addr, cfg_wdata: qualified by the synchronised request
set_false_path -hold -from $request_data

# ----------------------------------------------------------------------------
# Configuration to the top
# ----------------------------------------------------------------------------
# cfg_ack is the four-phase acknowledge level, taken at the top through a
# two-flop synchroniser on PCLK.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports cfg_ack]
# cfg_ack: asynchronous level to the top's synchroniser
set_false_path -hold -to [get_ports cfg_ack]

# cfg_rdata is loaded before cfg_ack rises and held until cfg_req falls.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports cfg_rdata*]
# cfg_rdata: qualified by the synchronised acknowledge at the top
set_false_path -hold -to [get_ports cfg_rdata*]

# ----------------------------------------------------------------------------
# Between the two sources
# ----------------------------------------------------------------------------
# Only the clock switch works on both sources. It passes a token between its
# two sides by toggles, each taken by two flops on the other source.
if {$sdc_mode ne "shift"} {
  set switch [string map {.u_merge {}} $merge_cell]

  # rel_b toggles on the low-rate source and is synchronised on the high-rate one
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ADC_LO] -to [get_cells $switch.rel_b_meta_a*]
  # rel_b: two-flop synchroniser on the high-rate source
  set_false_path -hold -from [get_clocks ADC_LO] -to [get_cells $switch.rel_b_meta_a*]

  # rel_a toggles on the high-rate source and is synchronised on the low-rate one
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ADC_HI] -to [get_cells $switch.rel_a_meta_b*]
  # rel_a: two-flop synchroniser on the low-rate source
  set_false_path -hold -from [get_clocks ADC_HI] -to [get_cells $switch.rel_a_meta_b*]

  # The switch's status (switching, active_b) is made from the enable and the
  # select of each side. The low-rate side's flops change only while the
  # high-rate source is stopped, or at least two high-rate cycles before it
  # restarts, since the token returns through two flops.
  set lo_side [get_cells [list $switch.own_b* $switch.sel_b_sync*]]
  # own_b, sel_b_sync: bounded into the high-rate domain
  set_max_delay -ignore_clock_latency $crossing_bound -from $lo_side -to [get_clocks ADC_HI]
  # own_b, sel_b_sync: steady whenever the lane runs on the high-rate source
  set_false_path -hold -from $lo_side -to [get_clocks ADC_HI]

  # The same holds for the high-rate side's flops while the lane runs on the
  # low-rate source.
  set hi_side [get_cells [list $switch.own_a* $switch.sel_a_sync*]]
  # own_a, sel_a_sync: bounded into the low-rate domain
  set_max_delay -ignore_clock_latency $crossing_bound -from $hi_side -to [get_clocks ADC_LO]
  # own_a, sel_a_sync: steady whenever the lane runs on the low-rate source
  set_false_path -hold -from $hi_side -to [get_clocks ADC_LO]
}
