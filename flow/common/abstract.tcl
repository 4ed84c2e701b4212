# ------------------------------------------------------------------------------
# abstract.tcl  Timing view of one corner, and the LEF view
# ------------------------------------------------------------------------------

# One corner a session: with several corners loaded, every view would get the
# slow corner's clock-to-output. Set ABSTRACT_DB, ABSTRACT_SDC, ABSTRACT_LIBS
# (this corner's only), ABSTRACT_CORNER, ABSTRACT_DIR and ABSTRACT_LEF (1 to
# write the LEF as well).

foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed stages are extracted, earlier ones estimated
if { [info exists ::env(ABSTRACT_ROUTED)] && $::env(ABSTRACT_ROUTED) } {
  set spef $::env(ABSTRACT_DIR)/[file rootname [file tail $::env(ABSTRACT_DB)]]_$::env(ABSTRACT_CORNER).spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Before the tree the clock root is one unbuffered net, so the arcs to out_clk
# carry its whole load; views for the top's timing come from a built tree.
if { [info exists ::env(ABSTRACT_CLOCK_TREE)] && $::env(ABSTRACT_CLOCK_TREE) } {
  set_propagated_clock [all_clocks]
}

set design [[ord::get_db_block] getName]
set corner $::env(ABSTRACT_CORNER)

# The source latency of each clock stays out of the view
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(ABSTRACT_DIR)/${design}_$corner.lib

if { $::env(ABSTRACT_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
