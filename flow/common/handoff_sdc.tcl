# ------------------------------------------------------------------------------
# handoff_sdc.tcl  Self-contained constraints of one mode
# ------------------------------------------------------------------------------

# Set HANDOFF_DB, HANDOFF_CORNERS, HANDOFF_LIBS_<corner> for each corner,
# HANDOFF_SPEF, HANDOFF_MODE_SDC and HANDOFF_SDC.

# Every corner is loaded, so that each port budget refers to the register
# nearest the mean clock arrival at all corners together.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The tree is built, so each port budget is written with its reference pin,
# and the written file needs no other file.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
