# ------------------------------------------------------------------
# cts.tcl                           trg_quadrant timing after the tree
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists, and only then
# is timing repaired.
set ::clock_tree_built 1
source $::env(QUADRANT_SDC)
estimate_parasitics -placement

repair_timing_helper

global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
