# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one hardened level
# ----------------------------------------------------------------------------
# Run from the project's root by tools/tools.mk, which exports the SYNTH_*
# variables read below.

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set sdc_file $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)

# The first file sets the units, so macros come last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers stay as written, each storing the value of its source, so that the
# sign-off comparison against the RTL pairs every flop by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMS) {
  lappend read_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options $::env(SYNTH_FILES)

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

report_results                       > $out_dir/reports/results.txt
report_cell_usage                    > $out_dir/reports/cells.txt
report_estimate -path_count 4        > $out_dir/reports/estimate.txt
report_checks -group_path_count 10   > $out_dir/reports/checks.txt
report_check_types -violators        > $out_dir/reports/electrical.txt
report_self_check                    > $out_dir/reports/self_check.txt
