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

# Routed stages are extracted, earlier ones estimated. The extraction runs in
# OpenROAD on a DEF of this database, as sign-off's does, because the router's
# own gives about 10% more wire capacitance and ignores the via resistances.
# The top would then time its lanes on other parasitics than the lane's
# sign-off, and the hand-off views of the lane would not match these.
if { [info exists ::env(ABSTRACT_ROUTED)] && $::env(ABSTRACT_ROUTED) } {
  set stem $::env(ABSTRACT_DIR)/[file rootname [file tail $::env(ABSTRACT_DB)]]_$::env(ABSTRACT_CORNER)
  write_def $stem.def

  # The database's libraries are named after their LEF files
  set lefs [list $::env(PLATFORM_DIR)/lef/[[ord::get_db_tech] getName].lef]
  foreach library [[ord::get_db] getLibs] {
    lappend lefs $::env(PLATFORM_DIR)/lef/[$library getName].lef
  }
  set ::env(HANDOFF_LEFS) $lefs
  set ::env(HANDOFF_DEF) $stem.def
  set ::env(HANDOFF_UNITS_LIB) [lindex $::env(ABSTRACT_LIBS) 0]
  set ::env(HANDOFF_RC) $::env(PLATFORM_DIR)/setRC.tcl
  set ::env(HANDOFF_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
  set ::env(HANDOFF_SPEF) $stem.spef
  set extractor [expr { [info exists ::env(SIGNOFF_TIMER)] ? $::env(SIGNOFF_TIMER) : "openroad" }]
  exec $extractor -no_splash -no_init -threads 1 \
    -exit [file join [file dirname [info script]] handoff_extract.tcl] > $stem.extract.log 2>@1
  read_spef $stem.spef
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
