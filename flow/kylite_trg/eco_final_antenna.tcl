# ----------------------------------------------------------------------
# eco_final_antenna.tcl           Antenna diodes and fill after the last ECO
# ----------------------------------------------------------------------
# Reads the last ECO's detailed route (ECO_FINAL_ANTENNA_INPUT, by
# default 5_4_eco_final_route.odb, or an earlier result of this stage,
# 5_5_eco_final_routed.odb) and adds antenna diodes in rounds, each routed incrementally: only the nets
# that the diodes join lose their wires, so that the routes that the
# diodes were sized for stay as they are. The repair leaves a net that
# already has diodes alone (GRT-0243), and taking them off before the
# repair stopped it (signal 11 in RepairAntennas::setDiodeLoc), so such a
# net that still breaks the rule gets a diode beside each pin that the
# check names, placed by detailed_placement with every other cell held.
# The slew round follows on the extracted route (eco_final_slew.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_FINAL_ANTENNA_INPUT) 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_DETAIL_ROUTE_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set ::eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_final_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_final.log -verbose 1 -drc_report_iter_step 5]

set report $::env(REPORTS_DIR)/eco_final_antennas_0.log
set failing [check_antennas -report_file $report]
puts "eco_final_antenna: $failing nets break the antenna rule after the route"
eco_antenna_rounds $failing $report eco_final_antennas $::env(ECO_FINAL_ANTENNA_ROUNDS) "" eco_final_antenna

write_db $::env(RESULTS_DIR)/5_5_eco_final_routed.odb

