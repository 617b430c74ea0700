# ----------------------------------------------------------------------
# eco_route.tcl                   Detailed route after the ECO
# ----------------------------------------------------------------------
# Routes the whole top on the ECO's guides (5_4_ecoN.odb, or with
# ECO_ROUND=_final the last ECO's 5_4_eco_final.odb), then repairs the
# antennas on its wires in the same session, up to
# ECO_ROUTE_ANTENNA_ITERATIONS times (eco_antenna_in_session), and the
# slew on their extraction (eco_slew_in_session), and writes
# 5_4_ecoN_route.odb; the whole route alone is kept as
# 5_4_ecoN_route_whole.odb.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_4_eco$::env(ECO_ROUND).odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_DETAIL_ROUTE_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set ::eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco$::env(ECO_ROUND)_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 -drc_report_iter_step 5]

proc route_round {label} {
  puts "eco_route: detailed route, $label"
  detailed_route {*}$::eco_route_args
  if {![design_is_routed]} { error "eco_route: unrouted nets after $label" }
}

# The detailed router stops on pins of untouched nets whose old wires
# leave it no access point (DRT-1231), so every signal wire is taken up
# and the whole top is routed again, on the guides of the incremental
# global route or on a new global route with the top's own settings
# (global_route.tcl).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco_route: wires of $destroyed nets taken up"

if {$::env(ECO_GLOBAL_ROUTE) eq "full"} {
  source [file join [file dirname [info script]] route_pre.tcl]
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$::env(ECO_ROUND).rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
} elseif {![grt::have_routes]} {
  error "eco_route: the database holds no global route guides"
}

route_round "every net"
write_db $::env(RESULTS_DIR)/5_4_eco$::env(ECO_ROUND)_route_whole.odb
set failing [eco_antenna_in_session $::env(ECO_ROUTE_ANTENNA_ITERATIONS) \
  eco$::env(ECO_ROUND)_route_antennas eco_route]
# Slew on the extracted wires, each pass followed by the antenna repair
for {set pass 1} {$::env(ECO_ROUTE_SLEW_MARGIN) > 0 && $pass <= $::env(ECO_ROUTE_SLEW_PASSES)} {incr pass} {
  set split [eco_slew_in_session $::env(ECO_ROUTE_SLEW_MARGIN) $::env(ECO_ROUTE_SLEW_LIMIT) \
    $::env(ECO_ROUTE_RCX_RULES) 5_4_eco$::env(ECO_ROUND)_$pass eco_route]
  if {!$split} break
  set failing [eco_antenna_in_session $::env(ECO_ROUTE_ANTENNA_ITERATIONS) \
    eco$::env(ECO_ROUND)_slew${pass}_antennas eco_route]
}
puts "eco_route: $failing nets break the antenna rule at the end"
write_db $::env(RESULTS_DIR)/5_4_eco$::env(ECO_ROUND)_route.odb
