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

# Diodes keep one free site on each side and placed cells hold still.
# A diode against a register's RESET_B left that pin without an access
# point, which stops the router (DRT-1231, run t18).
set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 1 -right 1

set round 0
set failing [check_antennas]
puts "eco_antenna: $failing nets break the antenna rule after the ECO route"
while {$failing && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  incr round
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  # The incremental route stopped on a register pin without an access
  # point, on a net that no diode touched (DRT-1231, run t18), so every
  # signal wire is taken up and the top is routed again on its guides.
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco_antenna: wires of $destroyed nets taken up"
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
