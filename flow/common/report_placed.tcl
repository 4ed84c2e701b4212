# ------------------------------------------------------------------------------
# report_placed.tcl  Placed timing of one mode at one corner
# ------------------------------------------------------------------------------

# Set REPORT_DB, REPORT_MODE, REPORT_MODE_SDC and REPORT_LIBS (one corner).
# Clocks are ideal before the tree is built.

foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_DB)

set sdc_mode $::env(REPORT_MODE)
set ::clock_tree_built 0
read_sdc $::env(REPORT_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Cells, taps and macros over the core, as the sign-off reads it
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
puts [format "utilization: %.1f %% (cells %d, %.0f um2; macros %.0f um2; core %.0f um2)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] $cells $cell_area $macro_area $core_area]
puts [format "standard-cell utilization outside macros: %.1f %%" \
  [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
puts "mode $::env(REPORT_MODE)"
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if { [llength $path] > 0 } {
    puts [format "clock %-16s worst setup slack %8.1f ps" $name [get_property [lindex $path 0] slack]]
  }
}
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
