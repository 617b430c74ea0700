# ----------------------------------------------------------------------
# eco_antenna.tcl                 Antennas and fill after the ECO route
# ----------------------------------------------------------------------
# Rounds of diodes and rerouting on the detailed wires, in a session of
# its own: a second detailed route in the session of the global route
# stops on that route's overflow (DRT-0352). The result takes the place
# of the flow's 5_3_fillcell.odb.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_4_eco$::env(ECO_ROUND)_route.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_DETAIL_ROUTE_TCL)
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco$::env(ECO_ROUND)_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 -drc_report_iter_step 5]

# ======================================================================
# Antennas
# ======================================================================
# One diode beside each pin that breaks the rule on the routed wires,
# and the whole top routed again. repair_antennas judges the global
# routes and adds about six times as many diodes, which the frame-control
# copies' corners then fail to route (run record top_route_15). A diode
# keeps one free site on each side, since one against a register's
# RESET_B left that pin without an access point (DRT-1231).
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]
set round 0
set report $::env(REPORTS_DIR)/eco$::env(ECO_ROUND)_antennas_0.log
set failing [check_antennas -report_file $report]
puts "eco_antenna: $failing nets break the antenna rule after the ECO route"
while {$failing && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  incr round
  global_route -start_incremental
  eco_diodes_beside_pins $report ECO$::env(ECO_ROUND)_$round eco_antenna
  # The incremental global route gives the nets with new diodes their
  # guides; the wires are taken up after it, so that it routes no other
  # net again.
  global_route -end_incremental
  puts "eco_antenna: wires of [eco_take_up_wires [$block getNets]] nets taken up"
  puts "eco_antenna: detailed route, round $round"
  detailed_route {*}$route_args
  if {![design_is_routed]} { error "eco_antenna: unrouted nets after round $round" }
  set report $::env(REPORTS_DIR)/eco$::env(ECO_ROUND)_antennas_$round.log
  set failing [check_antennas -report_file $report]
  puts "eco_antenna: $failing nets break the antenna rule after round $round"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco$::env(ECO_ROUND)_antennas.log
write_db $::env(RESULTS_DIR)/5_5_eco$::env(ECO_ROUND)_routed.odb

# ======================================================================
# Fill
# ======================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
