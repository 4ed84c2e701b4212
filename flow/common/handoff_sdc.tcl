# ------------------------------------------------------------------------------
# handoff_sdc.tcl  Self-contained constraints of one mode at one corner
# ------------------------------------------------------------------------------

# Runs in OpenROAD on the layout's DEF. Set HANDOFF_LEFS, HANDOFF_DEF,
# HANDOFF_LIBS (one corner, with the macros' views), HANDOFF_SPEF,
# HANDOFF_MODE_SDC and HANDOFF_SDC.
#
# Sign-off resolves each port budget's reference pin in a session of one
# corner, so the register nearest the mean clock arrival can differ from
# corner to corner. The file is written the same way, one corner a session,
# and each corner gets its own. The router's timer was seen to count eight
# more registers into the mean and so to pick other pins.

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The tree is built, so each port budget is written with its reference pin,
# and the written file needs no other file.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
