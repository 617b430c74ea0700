# ----------------------------------------------------------------------
# global_route_antenna.tcl        Antenna jumpers on the global routes
# ----------------------------------------------------------------------
# A session of its own, since in the session of the global route the
# repair's reroute did not end.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_global.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Only jumpers here. With diodes on the global routes (about 2,500 for
# 1,150 nets, beside the long nets' sinks at the partition edges), run
# t14's detailed route began with 42,660 violations and stalled near
# 5,000; without them, 18,240 (run record top_route_6). Diodes go in
# after the detailed route (eco_antenna.tcl).
check_antennas -report_file $::env(REPORTS_DIR)/antennas_global_route.log
repair_antennas -jumper_only -iterations $::env(TOP_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(TOP_ANTENNA_MARGIN) -allow_congestion
check_antennas -report_file $::env(REPORTS_DIR)/antennas_repaired.log

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
