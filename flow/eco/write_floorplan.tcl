# ------------------------------------------------------------------------------
# write_floorplan.tcl  Final DEF with its routing blockages
# ------------------------------------------------------------------------------

# The flow's final DEF leaves out the routing blockages, which the floorplan
# targets look for over the PLL keep-out; the final database keeps them.
read_db $::env(FLOORPLAN_DB)
write_def $::env(FLOORPLAN_DEF)
