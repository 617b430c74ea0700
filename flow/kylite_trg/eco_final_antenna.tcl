# ----------------------------------------------------------------------
# eco_final_antenna.tcl           Antenna diodes after the last ECO
# ----------------------------------------------------------------------
# Reads the last ECO's detailed route (ECO_FINAL_ANTENNA_INPUT, by
# default 5_4_eco_final_route.odb, or an earlier result of this stage,
# 5_5_eco_final_routed.odb) and adds antenna diodes in rounds, each
# routed incrementally: a diode beside each pin that breaks the rule,
# and only the nets that the diodes join lose their wires
# (eco_antenna_rounds). The nets that the router's final report names
# are then routed again (eco_route_cleanup). The slew round follows on
# the extracted route (eco_final_slew.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_FINAL_ANTENNA_INPUT) 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_DETAIL_ROUTE_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set drc_report $::env(REPORTS_DIR)/5_5_eco_final_drc.rpt
set ::eco_route_args [list -output_drc $drc_report \
  -output_maze $::env(RESULTS_DIR)/maze_eco_final.log -verbose 1 -drc_report_iter_step 5]

set report $::env(REPORTS_DIR)/eco_final_antennas_0.log
set failing [check_antennas -report_file $report]
puts "eco_final_antenna: $failing nets break the antenna rule after the route"
set failing [eco_antenna_rounds $failing $report eco_final_antennas $::env(ECO_FINAL_ANTENNA_ROUNDS) "" eco_final_antenna]
puts "eco_final_antenna: $failing nets break the antenna rule after the rounds"

# Without a round, the last ECO's own route and report are read
if {![info exists ::eco_route_left]} {
  set ::eco_route_left [eco_route_log_violations $::env(LOG_DIR)/[expr {$::env(ECO_FINAL_ROUTE) eq "whole" ? "5_6_eco_final_route.log" : "5_6_eco_final.log"}] 0 "last ECO"]
  set drc_report $::env(REPORTS_DIR)/5_4_eco_final_drc.rpt
}
set left [eco_route_cleanup $drc_report $::env(ECO_ROUTE_CLEANUP_TRIES) eco_final_antenna]
puts "eco_final_antenna: $left detailed-route violations left"

write_db $::env(RESULTS_DIR)/5_5_eco_final_routed.odb
