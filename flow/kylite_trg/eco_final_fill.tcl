# ----------------------------------------------------------------------
# eco_final_fill.tcl              Fill after the last ECO, no slew round
# ----------------------------------------------------------------------
# Stands in for eco_final_slew.tcl where its round is not run: the slew
# round splits every net that still breaks the antenna rule, and routes
# the split nets alone, which in this top stalls (run c5: 11,232
# violations after its first pass, on 340 such nets).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_5_eco_final_routed.odb 5_1_grt.sdc

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
