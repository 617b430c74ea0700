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

# Diodes keep one free site on each side where they can, and placed
# cells hold still. The placement check is made without that padding,
# since a diode beside a held cell may have less.
set round 0
set report $::env(REPORTS_DIR)/eco_final_antennas_0.log
set failing [check_antennas -report_file $report]
puts "eco_final_antenna: $failing nets break the antenna rule after the route"
while {$failing && $round < $::env(ECO_FINAL_ANTENNA_ROUNDS)} {
  incr round
  set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 1 -right 1
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }

  # A diode beside each failing pin of a net that has diodes already
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set added {}
  set rewired [dict create]
  foreach entry [antenna_pins $report] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco_final_antenna: no net $net_name from $report" }
    set has_diode 0
    foreach iterm [$net getITerms] {
      if {[is_diode [$iterm getInst]]} { set has_diode 1 }
    }
    if {!$has_diode} continue
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco_final_antenna: no cell for pin $pin_name" }
    lassign [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getAvgXY] ok x y
    set diode [odb::dbInst_create $block $master ANTENNA_ECO_${round}_[llength $added]]
    [$diode findITerm DIODE] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added $diode
    dict set rewired $net_name $net
  }
  puts "eco_final_antenna: round $round, [llength $added] diodes beside pins of [dict size $rewired] nets that have diodes"
  if {[llength $added]} {
    detailed_placement -max_displacement {200 40}
    foreach diode $added { $diode setPlacementStatus LOCKED }
    lappend locked {*}$added
    global_connect
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 0 -right 0
  check_placement

  puts "eco_final_antenna: wires of [eco_take_up_wires [dict values $rewired]] nets with new diodes beside pins taken up"
  eco_detailed_route "antenna round $round" $::env(ECO_FINAL_LOG)
  set report $::env(REPORTS_DIR)/eco_final_antennas_$round.log
  set failing [check_antennas -report_file $report]
  puts "eco_final_antenna: $failing nets break the antenna rule after round $round"
}

write_db $::env(RESULTS_DIR)/5_5_eco_final_routed.odb

