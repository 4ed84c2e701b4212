# ------------------------------------------------------------------------------
# dont_use.tcl  Barred cells for steps that leave them unset
# ------------------------------------------------------------------------------

# The floorplan and detailed placement steps repair timing without the list,
# which would let flops change Vt
set_dont_use $::env(DONT_USE_CELLS)
