# ----------------------------------------------------------------------------
# crossings.sdc  Top asynchronous ports and clock crossings
# ----------------------------------------------------------------------------
# Times in ps. Read after interfaces.sdc.
#
# Every crossing is bounded, measured without clock latency, and has no hold
# check. The bound is one high-rate period, which keeps each crossing within
# one cycle of the fastest receiving clock, as the synchronisers, handshakes
# and FIFOs below assume; responses into PCLK take one PCLK period.
set crossing_bound $hi_period

# Read data and acknowledges into PCLK: one PCLK period (see Handshakes)
set response_bound 10000.0

# A lane's timing view holds the lane's clock tree inside its setup arcs: the
# arc at an input pin is the lane's path from the pin to its register and the
# register's setup, less the insertion of the lane's clock at that register.
# A bound measured without clock latency that ends at the pin therefore
# leaves the lane's insertion to the top's path. The crossings into the
# lanes' synchronisers, which sit behind the lanes' trees, are bounded at the
# pins by the crossing bound less lane_sync_insertion, so that the whole path
# from the top's register to the lane's synchroniser keeps to the crossing
# bound. Flat timing of the top with its lanes at SS (release 2.1's layout)
# found the view's arcs 229 to 272 ps short of the lanes' own paths and setup
# at these pins (rate_lo, enable and the request level); at FF the lane's
# tree is faster, and the bound only tighter than needed.
set lane_sync_insertion 300.0
set lane_crossing_bound [expr {$crossing_bound - $lane_sync_insertion}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset asserts asynchronously and is released in its domain through
# that domain's two-flop reset synchroniser, in the lane for adc_rst_n. Its
# delay only moves the cycle in which a domain leaves reset, so the ports are
# bounded by one PCLK period, not by a fast cycle: dsp_rst_n crosses 330 um
# from the west edge to the DSP clock switch at the die's centre.
set resets [get_ports {presetn dsp_rst_n adc_rst_n*}]
# resets: bounded to every synchroniser and asynchronous pin by one PCLK period
set_max_delay -ignore_clock_latency $response_bound -from $resets
# presetn, dsp_rst_n, adc_rst_n: asynchronous, released through synchronisers
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Synchronisers
# ----------------------------------------------------------------------------
# The first stage of every two-flop synchroniser samples a level, a handshake
# toggle or a Gray-coded FIFO pointer of another domain. Each group below is
# bounded from the clocks of the other domains only, so that its own clock,
# which also brings the synchroniser's reset, stays timed. In shift every
# register is on scan_clk and these are plain shift stages.
if {$sdc_mode ne "shift"} {
  set clock_names [lmap clock [all_clocks] {get_name $clock}]

  # PCLK side of the handshakes: acknowledges, domain states, status levels
  set apb_stages  [get_cells u_apb.*meta*]
  set apb_sources [get_clocks [lsearch -all -inline -not $clock_names PCLK]]
  # PCLK synchronisers: bounded from every other clock by one PCLK period, the
  # receiving clock's, as the responses they qualify are
  set_max_delay -ignore_clock_latency $response_bound -from $apb_sources -to $apb_stages
  # PCLK synchronisers: levels from the DSP domain and the lanes
  set_false_path -hold -from $apb_sources -to $apb_stages

  # DSP side: the request, the switch status, lane resets, FIFO write pointers
  set dsp_stages  [get_cells {u_dsp_regs.*meta* g_align*.u_ctrl.*meta* g_align*.u_fifo.u_pointer_sync.meta*}]
  set dsp_sources [get_clocks [lsearch -all -inline -not $clock_names $dsp_clock]]
  # DSP synchronisers: bounded from every other clock
  set_max_delay -ignore_clock_latency $crossing_bound -from $dsp_sources -to $dsp_stages
  # DSP synchronisers: levels and Gray pointers from PCLK and the lanes
  set_false_path -hold -from $dsp_sources -to $dsp_stages

  # lane side of each FIFO: the start level from the DSP domain
  set start_stages [get_cells g_align*.u_fifo.u_start_sync.meta*]
  # FIFO start: bounded from the DSP clock
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $dsp_clock] -to $start_stages
  # FIFO start: DSP level synchronised on the lane clock
  set_false_path -hold -from [get_clocks $dsp_clock] -to $start_stages

  # DSP switch: the token toggles and rate_lo, each taken on the other source
  set switch [string map {.u_merge {}} $merge_cell]
  set hi_stages [get_cells [list $switch.rel_b_meta_a* $switch.sel_a_meta*]]
  # switch synchronisers on the high-rate source, from the low-rate one
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks DSP_LO] -to $hi_stages
  # switch synchronisers on the high-rate source
  set_false_path -hold -from [get_clocks DSP_LO] -to $hi_stages

  set lo_stages [get_cells [list $switch.rel_a_meta_b* $switch.sel_b_meta*]]
  # switch synchronisers on the low-rate source, from the high-rate one
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks DSP_HI] -to $lo_stages
  # switch synchronisers on the low-rate source
  set_false_path -hold -from [get_clocks DSP_HI] -to $lo_stages
}

# ----------------------------------------------------------------------------
# Handshakes between PCLK, the DSP domain and the lanes
# ----------------------------------------------------------------------------
# Write, address and data of a request are held from before the request rises
# until the acknowledge falls, so a responder reads them only after its
# synchronised request.
set request [get_cells {u_apb.req_write* u_apb.req_addr* u_apb.req_wdata*}]
if {$sdc_mode ne "shift"} {
  # request fields: held stable while the request is up
  set_max_delay -ignore_clock_latency $crossing_bound -from $request -to [get_clocks $dsp_clock]
  # request fields to the DSP domain: qualified by the synchronised request
  set_false_path -hold -from $request -to [get_clocks $dsp_clock]
}

# The same fields, and each lane's request level, enter the lanes, which
# synchronise the request. The level is bounded at the lane pins to leave
# the lane's insertion to its synchroniser (lane_sync_insertion); the fields
# are read only after the synchronised request.
# In shift both ends run on scan_clk and these are plain paths of its period.
set lane_request_level  [get_pins u_lane*/cfg_req]
set lane_request_fields [get_pins {u_lane*/cfg_write u_lane*/cfg_addr* u_lane*/cfg_wdata*}]
if {$sdc_mode ne "shift"} {
  # request level: bounded to the lane pins, less the lane's insertion
  set_max_delay -ignore_clock_latency $lane_crossing_bound -to $lane_request_level
  # request level to the lanes: synchronised there
  set_false_path -hold -to $lane_request_level

  # request fields: bounded to the lane pins
  set_max_delay -ignore_clock_latency $crossing_bound -to $lane_request_fields
  # request fields to the lanes: qualified there by the synchronised request
  set_false_path -hold -to $lane_request_fields
}

# A responder loads its read data and error before it raises the acknowledge,
# and holds them until the request falls.
set dsp_response [get_cells {u_dsp_regs.rdata* u_dsp_regs.err*}]
if {$sdc_mode ne "shift"} {
  # DSP read data and error: held until the request falls, bounded by one PCLK
  # period for the reason given with the lane responses below
  set_max_delay -ignore_clock_latency $response_bound -from $dsp_response -to [get_clocks PCLK]
  # DSP read data and error: qualified by the synchronised acknowledge
  set_false_path -hold -from $dsp_response -to [get_clocks PCLK]
}

# Each lane's acknowledge level reaches a synchroniser on PCLK, and its read
# data is qualified by that acknowledge. The lane pins are outputs of its
# view, not startpoints, so the paths are named through them; the bound then
# includes the lane's own clock-to-output. In shift both ends run on scan_clk
# and these are plain paths of its period.
#
# The requester loads the read data two PCLK edges after the edge at which
# the acknowledge's first synchroniser stage can first see it, and the
# responder launches the data no later than the acknowledge. One PCLK period
# for both therefore leaves a whole PCLK period of margin on the data. The
# fast-clock bound would ask the lanes at the die's ends for 190 ps across
# 300 um, which the handshake does not need.
set lane_responses [get_pins {u_lane*/cfg_ack u_lane*/cfg_rdata*}]
if {$sdc_mode ne "shift"} {
  # lane acknowledge and read data: bounded through the lane pins by one PCLK period
  set_max_delay -ignore_clock_latency $response_bound -through $lane_responses
  # lane acknowledge and read data: synchronised and qualified on PCLK
  set_false_path -hold -through $lane_responses
}

# ----------------------------------------------------------------------------
# Lane control from the DSP domain
# ----------------------------------------------------------------------------
# rate_lo and the lane enables are quasi-static levels, which each lane takes
# through its own synchronisers. Both take the same bound at the lane pins,
# less the lane's insertion to its synchronisers (lane_sync_insertion), so
# that each reaches its lane within one lane cycle of the other
# (specification, 3.2).
# In shift both ends run on scan_clk and these are plain paths of its period.
set lane_levels [get_pins {u_lane*/rate_lo u_lane*/enable}]
if {$sdc_mode ne "shift"} {
  # rate_lo, enable: quasi-static levels to the lanes, less the lane's insertion
  set_max_delay -ignore_clock_latency $lane_crossing_bound -to $lane_levels
  # rate_lo, enable: synchronised in the lanes
  set_false_path -hold -to $lane_levels
}

# Each lane's synchronised reset also reaches synchronisers on the DSP clock
# and PCLK; the FIFO's write side takes it on the lane's own clock.
set lane_resets [get_pins u_lane*/out_rst_n]
if {$sdc_mode ne "shift"} {
  # out_rst_n: bounded to the DSP and PCLK synchronisers
  set_max_delay -ignore_clock_latency $crossing_bound -through $lane_resets -to [get_clocks "$dsp_clock PCLK"]
  # out_rst_n to the DSP domain and PCLK: two-flop synchronisers
  set_false_path -hold -through $lane_resets -to [get_clocks "$dsp_clock PCLK"]
}

# ----------------------------------------------------------------------------
# Alignment FIFOs
# ----------------------------------------------------------------------------
# An entry is read only once its Gray write pointer has passed the read side's
# synchroniser, so it has settled for two DSP cycles at least.
#
# In shift the entries hang on their lane's out_clk and the read registers on
# the DSP root, two branches of scan_clk, and the words keep the same bound
# without a hold check. No read register takes its D input while scan_en is
# 1, which the scan shift simulation shows (every chain returns its pattern
# bit for bit while every word changes), and capture does not cross the
# FIFOs (specification, scan chains).
set fifo_entries [get_cells -hierarchical *u_fifo.g_entry*.stored*]
set fifo_readers [get_cells -hierarchical {*u_fifo.read_data* *u_fifo.read_valid*}]
# FIFO words: read two DSP cycles after their write at least
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_entries -to $fifo_readers
# FIFO words: qualified by the synchronised write pointer; unread in shift
set_false_path -hold -from $fifo_entries -to $fifo_readers

# The Gray write pointers cross between the same two branches of scan_clk in
# shift. Every first stage of their synchronisers is a scan flop whose scan
# enable is scan_en, so none takes its D input while shifting, which the scan
# shift simulation shows as for the words. They keep the bound without a hold
# check, where the functional modes already have them under Synchronisers.
if {$sdc_mode eq "shift"} {
  set pointer_sources [get_cells g_align*.u_fifo.write_gray*]
  set pointer_stages  [get_cells g_align*.u_fifo.u_pointer_sync.meta*]
  # write pointers in shift: bounded as the words
  set_max_delay -ignore_clock_latency $crossing_bound -from $pointer_sources -to $pointer_stages
  # write pointers in shift: D unread while scan_en is 1
  set_false_path -hold -from $pointer_sources -to $pointer_stages
}

# ----------------------------------------------------------------------------
# Test ports in the functional modes
# ----------------------------------------------------------------------------
# The chains shift only in the shift mode. In the functional modes scan_en is
# 0, so scan_in is never read and scan_out is never observed, and both are
# only bounded.
if {$sdc_mode ne "shift"} {
  set scan_inputs  [get_ports scan_in*]
  set scan_outputs [get_ports scan_out*]

  # scan_in: static while scan_en is 0; bounded by the scan period, since
  # the chains of lane 7 and of the top's east end start 600 um from the
  # west edge
  set_max_delay -ignore_clock_latency $scan_period -from $scan_inputs
  # scan_in: read only while shifting
  set_false_path -hold -from $scan_inputs

  # scan_out: follows the last flop of each chain, which runs on its lane's
  # clock, but is observed only while shifting; bounded by the scan period,
  # since a lane's chain ends up to 600 um from the west edge
  set_max_delay -ignore_clock_latency $scan_period -to $scan_outputs
  # scan_out: observed only while shifting
  set_false_path -hold -to $scan_outputs
}

# ----------------------------------------------------------------------------
# Between the two DSP sources
# ----------------------------------------------------------------------------
# The DSP switch's status is made from the enable and the select of each side.
# One side's flops change only while the other source is stopped, or at least
# two of its cycles before it restarts, since the token returns through two
# flops.
if {$sdc_mode ne "shift"} {
  set lo_side [get_cells [list $switch.own_b* $switch.sel_b_sync*]]
  set hi_side [get_cells [list $switch.own_a* $switch.sel_a_sync*]]

  # own_b, sel_b_sync: steady while the DSP domain runs on the high-rate source
  set_max_delay -ignore_clock_latency $crossing_bound -from $lo_side -to [get_clocks DSP_HI]
  # own_b, sel_b_sync: no hold check across sources
  set_false_path -hold -from $lo_side -to [get_clocks DSP_HI]

  # own_a, sel_a_sync: steady while the DSP domain runs on the low-rate source
  set_max_delay -ignore_clock_latency $crossing_bound -from $hi_side -to [get_clocks DSP_LO]
  # own_a, sel_a_sync: no hold check across sources
  set_false_path -hold -from $hi_side -to [get_clocks DSP_LO]
}

# ----------------------------------------------------------------------------
# Scan links between clock roots
# ----------------------------------------------------------------------------
# Where a top chain passes from one clock root to the next, a lockup latch on
# the earlier root's clock drives the scan input of the next root's first
# flop. In the functional modes that input is not selected, so the link is
# bounded by the scan period, as the scan ports are. The synthesized netlist
# has no chains yet.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {$sdc_mode ne "shift" && [llength $lockup_latches] > 0} {
  # lockup latch to the next root: read only while shifting
  set_max_delay -ignore_clock_latency $scan_period -from $lockup_latches
  # lockup latch to the next root: no functional hold check
  set_false_path -hold -from $lockup_latches
}
