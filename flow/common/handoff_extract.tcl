# ------------------------------------------------------------------------------
# handoff_extract.tcl  Parasitics of a routed layout, as sign-off extracts
# ------------------------------------------------------------------------------

# Runs in OpenROAD on the layout's DEF. Set HANDOFF_LEFS (technology first),
# HANDOFF_DEF, HANDOFF_UNITS_LIB (any Liberty file, for the command units),
# HANDOFF_RC (the platform's setRC.tcl), HANDOFF_RULES and HANDOFF_SPEF.
#
# The router's own extraction gave 10% more wire capacitance than sign-off's,
# ignored the via resistances on the cut layers, and moved single slacks at
# the top by up to 69 ps. This session repeats sign-off's extraction instead,
# with the platform's via resistances on the cut layers and the kit's one rule
# set. Its SPEF was seen to equal sign-off's, bar the date line.

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_liberty $::env(HANDOFF_UNITS_LIB)
read_def $::env(HANDOFF_DEF)

# The platform's via resistances land on the cut layers, where the extractor
# reads them
source $::env(HANDOFF_RC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
