# ------------------------------------------------------------------------------
# handoff_model.tcl  Liberty model of one corner, and the LEF abstract
# ------------------------------------------------------------------------------

# Set HANDOFF_DB, HANDOFF_LIBS (this corner's only), HANDOFF_SPEF, HANDOFF_SDCS
# (this corner's hand-off constraints, main mode first), HANDOFF_MODEL_SDC,
# HANDOFF_CORNER, HANDOFF_LIB and HANDOFF_LEF (empty for none).

# Only this corner's libraries are loaded, so that every arc of the model is
# of this corner. With several corners loaded, the fast model would get the
# slow clock-to-output and hide hold misses at the top.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------------------
# Constraints of the model
# ------------------------------------------------------------------------------
# The model must carry the arcs of every mode. The main mode is taken without
# its case analysis and disabled arcs, which only select the clock source of
# the mode, and each source clock of the other modes is added, asynchronous to
# the rest. Driving cells are dropped too, because the model would otherwise
# count the port's driver into every arc.
proc sdc_lines { path } {
  set input [open $path r]
  set text [string map [list "\\\n" " "] [read $input]]
  close $input
  return [split $text "\n"]
}

set sdcs $::env(HANDOFF_SDCS)
set clock_pattern {^create_(?:generated_)?clock\s.*-name\s+\{?([^\s\}]+)}
set clocks {}
set dropped {set_driving_cell 0 set_case_analysis 0 set_disable_timing 0}
set output [open $::env(HANDOFF_MODEL_SDC) w]
foreach line [sdc_lines [lindex $sdcs 0]] {
  if { [regexp {^\s*(set_driving_cell|set_case_analysis|set_disable_timing)\s} $line -> command] } {
    dict incr dropped $command
    continue
  }
  if { [regexp $clock_pattern $line -> name] } {
    lappend clocks $name
  }
  puts $output $line
}

set added {}
foreach path [lrange $sdcs 1 end] {
  foreach line [sdc_lines $path] {
    if { [string match create_clock* $line] && [regexp $clock_pattern $line -> name]
         && $name ni $clocks } {
      puts $output $line
      lappend clocks $name
      lappend added $name
    }
  }
}
foreach name $added {
  set others [lsearch -all -inline -exact -not $clocks $name]
  puts $output "set_clock_groups -asynchronous -group {$name} -group {$others}"
}
close $output

read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The source latency of each clock stays out of the model
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(HANDOFF_CORNER) -cell_name $design \
  $::env(HANDOFF_LIB)

if { $::env(HANDOFF_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

puts "model clocks: [llength $clocks], added from the other modes: $added"
puts "model constraints: dropped [join [lmap {command count} $dropped { list $count $command }] {, }]"
