# ------------------------------------------------------------------
# global_route.tcl                  trg_quadrant global route
# ------------------------------------------------------------------
# The stock stage stops on any overflow left after its iterations, and
# its incremental routes after repair stop on the same overflow. With
# the port cells beside their pins, single gcells across the core stay
# one track over capacity (run q16), which the detailed router clears,
# so the route is written with them and judged after detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# ---- Repair on the global route --------------------------------------
repair_design_helper
global_route -start_incremental
source flow/trg_quadrant/legalise.tcl
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
source flow/trg_quadrant/legalise.tcl
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---- Antennas --------------------------------------------------------
source $::env(POST_GLOBAL_ROUTE_TCL)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
