# ------------------------------------------------------------------------------
# hold_buffers.tcl  Hold buffers of the top counted by interface
# ------------------------------------------------------------------------------

proc fail_run {text} {
  puts "FAIL  hold buffers: $text"
  exit 1
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
if {![info exists ::env(HOLD_BUFFERS_DB)] || $::env(HOLD_BUFFERS_DB) eq ""} {
  fail_run "HOLD_BUFFERS_DB is not set"
}
set layout $::env(HOLD_BUFFERS_DB)
if {![file isfile $layout]} {
  fail_run "layout $layout not found"
}

# A DEF takes the kit's LEFs and any in HOLD_BUFFERS_LEFS (lane, SRAM)
set lefs {}
if {![string match *.odb $layout]} {
  set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms/asap7]
  lappend lefs [file join $platform_dir lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs [file join $platform_dir lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  if {[info exists ::env(HOLD_BUFFERS_LEFS)]} {
    lappend lefs {*}$::env(HOLD_BUFFERS_LEFS)
  }
  foreach lef $lefs {
    if {![file isfile $lef]} {
      fail_run "LEF $lef not found"
    }
  }
}

set status [catch {
  if {[llength $lefs] == 0} {
    read_db $layout
  } else {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $layout
  }
} message]
if {$status != 0} {
  fail_run "cannot read $layout: $message"
}
set block [ord::get_db_block]
if {$block eq "" || $block eq "NULL"} {
  fail_run "no design in $layout"
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Domains of ports, lane pins and registers
# ------------------------------------------------------------------------------
# A lane's outputs and a FIFO's write side carry the lane index after a colon,
# so that a lane is seen to feed its own FIFO.

proc port_domain {name} {
  regsub {\[[0-9]+\]$} $name {} base
  switch -regexp -- $base {
    {^adc[0-7]_(data|index|trim)$}                  { return converter }
    {^adc_rst_n$}                                   { return converter }
    {^(adc[0-7]_clk_(hi|lo)|dsp_clk_(hi|lo)|pclk|scan_clk)$} { return clock }
    {^dsp_(data|valid)$}                            { return dsp_bus }
    {^dsp_rst_n$}                                   { return dsp }
    {^(paddr|pwdata|psel|penable|pwrite|presetn)$}  { return apb }
    {^(prdata|pready|pslverr|irq)$}                 { return apb }
    {^(scan_in|scan_out|scan_en|test_mode)$}        { return scan }
  }
  return unknown:port/$name
}

proc lane_pin_domain {lane pin} {
  regsub {\[[0-9]+\]$} $pin {} base
  switch -regexp -- $base {
    {^out_(data|valid|rst_n)$}                      { return lane_out:$lane }
    {^(adc_data|rst_n)$}                            { return lane_converter:$lane }
    {^adc_(index|trim)$}                            { return converter }
    {^(cfg_[a-z]+|enable|rate_lo|lane_id)$}         { return lane_config }
    {^(scan_in|scan_out|scan_en|test_mode)$}        { return scan }
    {^(clk_hi|clk_lo|scan_clk|out_clk)$}            { return clock }
  }
  return unknown:u_lane$lane/$pin
}

# Scan pins go first, since every register has them
proc register_domain {name pin} {
  if {$pin in {SI SE}} {
    return scan
  }
  switch -regexp -matchvar match -- $name {
    {^g_align\[([0-7])\]\.u_fifo\.(g_entry\[|u_start_sync\.|write_pointer|write_gray)} {
      return fifo_write:[lindex $match 1]
    }
    {^g_align\[[0-7]\]\.(u_fifo|u_ctrl)\.}           { return dsp }
    {^u_dsp_(out|regs|reset_sync|clock)\.}           { return dsp }
    {^u_capture\.}                                   { return capture }
    {^(u_apb|u_presetn_sync|u_pclk_mux)\.}           { return apb }
    {^scan_lockup_[0-9]+_[0-9]+$}                    { return scan }
  }
  return unknown:$name/$pin
}

proc pin_domain {iterm} {
  set inst  [$iterm getInst]
  set mterm [$iterm getMTerm]
  set pin   [$mterm getName]
  set name  [string map {\\ {}} [$inst getName]]
  if {[$mterm getSigType] eq "CLOCK"} {
    return clock
  }
  if {[[$inst getMaster] getName] eq "tiadc_lane"} {
    if {![regexp {^u_lane([0-7])$} $name -> lane]} {
      return unknown:$name/$pin
    }
    return [lane_pin_domain $lane $pin]
  }
  return [register_domain $name $pin]
}

# ------------------------------------------------------------------------------
# Cones through combinational logic
# ------------------------------------------------------------------------------
# Registers, latches, clock gates and macros end a cone. Sequential cells are
# known by a clock input as well, since a DEF read without Liberty leaves the
# sequential flag unset.
proc is_boundary {master} {
  global boundary_memo
  set name [$master getName]
  if {![info exists boundary_memo($name)]} {
    set boundary [expr {[$master isBlock] || [$master isSequential]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
        set boundary 1
      }
    }
    set boundary_memo($name) $boundary
  }
  return $boundary_memo($name)
}

proc connected {iterm} {
  set net [$iterm getNet]
  expr {$net ne "" && $net ne "NULL"}
}

proc endpoints {net} {
  global endpoint_memo
  if {[info exists endpoint_memo($net)]} {
    return $endpoint_memo($net)
  }
  # Marked before the descent, so that a combinational loop ends
  set endpoint_memo($net) {}
  set domains {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend domains [port_domain [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_boundary [$inst getMaster]]} {
      lappend domains [pin_domain $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [connected $output]} {
        lappend domains {*}[endpoints [$output getNet]]
      }
    }
  }
  set endpoint_memo($net) [lsort -unique $domains]
}

proc starts {net} {
  global start_memo
  if {[info exists start_memo($net)]} {
    return $start_memo($net)
  }
  set start_memo($net) {}
  set domains {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend domains [port_domain [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_boundary [$inst getMaster]]} {
      lappend domains [pin_domain $iterm]
      continue
    }
    set inputs 0
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [connected $input]} {
        incr inputs
        lappend domains {*}[starts [$input getNet]]
      }
    }
    if {$inputs == 0} {
      lappend domains constant
    }
  }
  set start_memo($net) [lsort -unique $domains]
}

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
# Rules are tried in order and the first that matches names the interface.
# A buffer whose cone also reaches scan pins is counted by its functional
# endpoints, and clock pins and tie cells are no endpoint or start.
set interfaces {
  lane_fifo_write  "lane outputs to FIFO write side"
  fifo_write_other "FIFO write side, other starts"
  converter_lanes  "converter ports to lanes"
  fifo_read_dsp    "FIFO read side and DSP logic"
  dsp_bus          "DSP bus outputs"
  apb_pclk         "APB and PCLK"
  capture          "capture SRAMs and control"
  scan_fifo_write  "scan paths from FIFO write side"
  scan             "scan paths, other starts"
  other            "other known domains"
}

proc indices {domains word} {
  set result {}
  foreach domain $domains {
    if {[regexp "^$word:(\[0-9\]+)\$" $domain -> index]} {
      lappend result $index
    }
  }
  return $result
}

proc bare {domains} {
  lsort -unique [lmap domain $domains {lindex [split $domain :] 0}]
}

proc classify {start_domains end_domains} {
  if {[lsearch -glob [concat $start_domains $end_domains] unknown:*] >= 0} {
    return ""
  }
  set starts    [lsearch -all -inline -not -regexp [bare $start_domains] {^(clock|constant)$}]
  set endpoints [lsearch -all -inline -not -exact [bare $end_domains] clock]
  if {[llength $starts] == 0 || [llength $endpoints] == 0} {
    return ""
  }
  set functional [lsearch -all -inline -not -exact $endpoints scan]
  if {[llength $functional] == 0} {
    if {"fifo_write" in $starts} {
      return scan_fifo_write
    }
    return scan
  }

  set lanes [indices $start_domains lane_out]
  set fifos [indices $end_domains fifo_write]
  if {[llength $lanes] > 0 && [llength $fifos] > 0} {
    foreach lane $lanes {
      if {$lane in $fifos} {
        return lane_fifo_write
      }
    }
    return ""
  }
  if {[llength $fifos] > 0} {
    return fifo_write_other
  }
  if {"lane_converter" in $functional && "converter" in $starts} {
    return converter_lanes
  }
  if {"apb" in $starts || "apb" in $functional} {
    return apb_pclk
  }
  if {"capture" in $starts || "capture" in $functional} {
    return capture
  }
  if {$functional eq "dsp_bus"} {
    return dsp_bus
  }
  if {$functional eq "dsp"} {
    return fifo_read_dsp
  }
  return other
}

# ------------------------------------------------------------------------------
# Hold buffers and their chains
# ------------------------------------------------------------------------------
# Timing repair names each hold buffer hold<N> and marks it SOURCE TIMING. A
# chain is a run of hold buffers with no other cell between them.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  fail_run "no hold buffer (an instance named hold<N>) in $layout"
}

set malformed {}
foreach inst $hold_buffers {
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[$inst getSourceType] ne "TIMING" || [is_boundary [$inst getMaster]]
      || [llength $inputs] != 1 || [llength $outputs] != 1
      || ![connected [lindex $inputs 0]] || ![connected [lindex $outputs 0]]} {
    lappend malformed "[$inst getName] ([[$inst getMaster] getName], source [$inst getSourceType])"
    continue
  }
  set buffer_input([$inst getName])  [[lindex $inputs 0] getNet]
  set buffer_output([$inst getName]) [[lindex $outputs 0] getNet]
}
if {[llength $malformed] > 0} {
  fail_run "[llength $malformed] of the instances named hold<N> are not connected buffers from timing\
    repair, [join [lrange $malformed 0 9] {, }]"
}

proc chain_depth {name} {
  global buffer_input depth_memo
  if {[info exists depth_memo($name)]} {
    return $depth_memo($name)
  }
  set depth_memo($name) 1
  foreach iterm [$buffer_input($name) getITerms] {
    set driver [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && [info exists buffer_input($driver)]} {
      set depth_memo($name) [expr {[chain_depth $driver] + 1}]
    }
  }
  return $depth_memo($name)
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
foreach key [concat [dict keys $interfaces] unclassified] {
  set count($key) 0
  set area($key)  0.0
}
set masters      [dict create]
set unclassified {}
set chains       0
set longest      0
foreach inst $hold_buffers {
  set name   [$inst getName]
  set master [$inst getMaster]
  set depth  [chain_depth $name]
  if {$depth == 1} {
    incr chains
  }
  set longest [expr {max($longest, $depth)}]
  dict incr masters [$master getName]

  set start_domains [starts $buffer_input($name)]
  set end_domains   [endpoints $buffer_output($name)]
  set key [classify $start_domains $end_domains]
  if {$key eq ""} {
    set key unclassified
    lappend unclassified "$name  starts [join $start_domains {, }]  endpoints [join $end_domains {, }]"
  }
  incr count($key)
  set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set total [llength $hold_buffers]
puts "layout $layout"
puts "hold buffers $total in $chains chains, longest chain $longest buffers"
puts "masters [join [lmap {cell number} [lsort -stride 2 -index 0 $masters] {format "%s %d" $cell $number}] {, }]"
puts ""
puts [format "%-34s %8s %10s" interface buffers area_um2]
set total_area 0.0
foreach {key label} [concat $interfaces unclassified unclassified] {
  puts [format "%-34s %8d %10.2f" $label $count($key) $area($key)]
  set total_area [expr {$total_area + $area($key)}]
}
puts [format "%-34s %8d %10.2f" total $total $total_area]
puts ""

puts "FIGURE hold_buffers_total $total"
puts [format "FIGURE hold_buffer_area_um2_total %.2f" $total_area]
puts "FIGURE hold_buffer_chains $chains"
puts "FIGURE hold_buffer_chain_longest $longest"
foreach {key label} $interfaces {
  puts "FIGURE hold_buffers_$key $count($key)"
  puts [format "FIGURE hold_buffer_area_um2_%s %.2f" $key $area($key)]
}

if {[llength $unclassified] > 0} {
  foreach line [lrange $unclassified 0 19] {
    puts "  unclassified $line"
  }
  fail_run "[llength $unclassified] of $total buffers reach no known interface"
}
puts "PASS  hold buffers: $total classified"
exit 0
