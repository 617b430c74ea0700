# ----------------------------------------------------------------------
# global_route_antenna.tcl        Antenna diodes on the global routes
# ----------------------------------------------------------------------
# A session of its own, since in the session of the global route the
# repair's reroute did not end.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_global.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] sram_chains.tcl]

# Diodes keep one free site on each side, so that they take no access
# point from the pins beside them, and placed cells hold still. The
# SRAM chains lose their dont-touch marks only for the repair. The
# overflow that the route keeps must be allowed here too.
check_antennas -report_file $::env(REPORTS_DIR)/antennas_global_route.log
set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 1 -right 1

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

hold_sram_chains 0
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(TOP_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(TOP_ANTENNA_MARGIN) -allow_congestion
hold_sram_chains 1

foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/antennas_repaired.log

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
