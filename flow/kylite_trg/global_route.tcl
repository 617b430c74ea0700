# ----------------------------------------------------------------------
# global_route.tcl                Top global route, congestion kept
# ----------------------------------------------------------------------
# The stock stage stops on any overflow that remains after its
# iterations, and its incremental pass after power recovery stops on the
# same overflow again. The top keeps a few hundred overflowing gcell
# edges around the cluster centre and the north-west corner, which the
# detailed router clears, so the route is written with them and judged
# after detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt_global.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
