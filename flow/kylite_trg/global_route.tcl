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

# ======================================================================
# Antennas
# ======================================================================
# Diodes go in on the global routes, with a ratio margin for the detailed
# route's own layer choice, and one free site each side so that they
# take no access point from the pins beside them. The SRAM chains lose
# their dont-touch marks only for this repair. The overflow that the
# route keeps must be allowed here too, or the reroute of each round
# tries to clear it and does not end.
source [file join [file dirname [info script]] sram_chains.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/antennas_global_route.log
hold_sram_chains 0
set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(TOP_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(TOP_ANTENNA_MARGIN) -allow_congestion
hold_sram_chains 1
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/antennas_repaired.log

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
