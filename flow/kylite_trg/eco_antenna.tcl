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

set round 0
set failing [check_antennas]
puts "eco_antenna: $failing nets break the antenna rule after the ECO route"
while {$failing && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  check_placement
  puts "eco_antenna: detailed route, round $round"
  detailed_route {*}$route_args
  if {![design_is_routed]} { error "eco_antenna: unrouted nets after round $round" }
  set failing [check_antennas]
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
