# ------------------------------------------------------------------------------
# abstract_sdc.tcl  Constraints for a level's timing views
# ------------------------------------------------------------------------------

# Run on the placed database with ABSTRACT_DB, ABSTRACT_MODE_SDC, ABSTRACT_LIBS
# and ABSTRACT_SDC set. The views must carry every clock arc from every source,
# so the mode's case analysis is dropped and each clock port gets its clock.
# set_driving_cell is dropped as well: write_timing_model would otherwise count
# the port's driver into every arc.

foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)

# ABSTRACT_CLOCK_TREE=1 for a database with its clock tree built
set sdc_mode func_hi
set ::clock_tree_built [expr { [info exists ::env(ABSTRACT_CLOCK_TREE)] && $::env(ABSTRACT_CLOCK_TREE) }]
read_sdc $::env(ABSTRACT_MODE_SDC)

set canonical $::env(ABSTRACT_SDC).full
write_sdc -no_timestamp $canonical

# ------------------------------------------------------------------------------
# Filter
# ------------------------------------------------------------------------------
set input [open $canonical r]
set text [string map [list "\\\n" " "] [read $input]]
close $input

set dropped 0
set output [open $::env(ABSTRACT_SDC) w]
foreach line [split $text "\n"] {
  if { [regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line] } {
    incr dropped
    continue
  }
  puts $output $line
}

# ------------------------------------------------------------------------------
# Clocks of the other modes
# ------------------------------------------------------------------------------
set added {}
foreach { name port period } $::env(ABSTRACT_EXTRA_CLOCKS) {
  if { [llength [get_clocks -quiet $name]] == 0 } {
    puts $output "create_clock -name $name -period $period \[get_ports $port\]"
    lappend added $name
  }
}
set others {}
foreach clock [all_clocks] {
  lappend others [get_name $clock]
}
foreach name $added {
  puts $output "set_clock_groups -asynchronous -group {$name} -group {$others}"
}
close $output

utl::info FLW 930 "Abstract constraints: $dropped lines dropped, clocks added: $added."
