# ----------------------------------------------------------------------
# eco_final_slew.tcl              Slew round after the antenna diodes
# ----------------------------------------------------------------------
# The antenna rounds come after the last ECO's slew repair, and reroute
# the nets that their diodes join: on run t24, 40 diodes and two
# repeater inputs came out over the limit, up to 0.798 ns. This stage
# reads the antenna rounds' result (5_5_eco_final_routed.odb) with the
# slow corner's parasitics that eco_extract.tcl extracted from it in a
# session of its own (ECO_FINAL_SLEW_SPEF; the extraction rewrites the
# wires of the session that makes it, which the detailed router then
# refuses, DRT-1010), repairs slew ECO_FINAL_POST_SLEW_MARGIN% inside
# the limit on those wires, and routes again only the nets that the
# repair changed, with one more antenna round if the rule breaks again.
# The SRAM chains stay whole. The filler cells follow, and the result
# takes the place of the flow's 5_3_fillcell.odb.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_5_eco_final_routed.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_DETAIL_ROUTE_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set block [ord::get_db_block]
set ::eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_final_slew_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_final_slew.log -verbose 1 -drc_report_iter_step 5]

source [file join [file dirname [info script]] sram_chains.tcl]
# Without the list, the repair took a probe cell, whose output pin lies
# above met4 (GRT-0029)
set_dont_use $::env(DONT_USE_CELLS)
proc slew_violations {} {
  return [sta::max_slew_violation_count]
}
set spef $::env(ECO_FINAL_SLEW_SPEF)
if {![file exists $spef]} { error "eco_final_slew: no parasitics $spef" }
estimate_parasitics -placement
read_spef -corner slow $spef
puts "eco_final_slew: [slew_violations] slew violations on the extracted route"
set report $::env(REPORTS_DIR)/eco_final_antennas_before_slew.log
set failing [check_antennas -report_file $report]
puts "eco_final_slew: $failing nets break the antenna rule before the slew round"
set antenna_left [expr {$failing ? [antenna_pins $report] : {}}]

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_signature $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
hold_sram_chains 1
repair_design -slew_margin $::env(ECO_FINAL_POST_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
puts "eco_final_slew: [slew_violations] slew violations after the repair"

# A net that the repair leaves over the limit gets a buffer halfway
# along its route, which then drives every load (eco_split_net). On run t29 the repair left one: a buf_16 drove a
# buf_4 and 12 antenna diodes 700 um away over a routed wire of
# 0.31 pF, and every load saw 0.936 ns at the slow corner against 0.75.
proc slew_violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    if {[string first "\\" $name] < 0} { set name [string map {[ \\[ ] \\]} $name] }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "eco_final_slew: no pin $name in the slew report" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return [dict values $nets]
}
set split 0
foreach net [slew_violating_nets] {
  set loads {}
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
  if {[eco_split_net $net $loads eco_split_$split] eq ""} {
    puts "eco_final_slew: [$net getName] left over the slew limit: no driver cell, no load or no free point"
    continue
  }
  incr split
}
puts "eco_final_slew: $split nets over the slew limit split"

# A pin that still breaks the antenna rule after the antenna rounds,
# where diodes beside it have not helped, gets a buffer halfway from
# its driver, which then drives the pin and the diodes within 30 um of
# it. On run t29 the D pin of a pixel register kept a met1 wire of side
# area ratio 682 against 400 through five rounds, with ten diodes on
# its net that joined it on other layers.
foreach entry $antenna_left {
  lassign $entry net_name pin_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "eco_final_slew: no net $net_name from the antenna check" }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco_final_slew: no cell for pin $pin_name" }
  set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  lassign [$pin getAvgXY] ok px py
  set loads [list $pin]
  foreach iterm [$net getITerms] {
    if {$iterm eq $pin || ![is_diode [$iterm getInst]]} continue
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $px) + abs($y - $py) <= 30000} { lappend loads $iterm }
  }
  if {[eco_split_net $net $loads eco_split_$split] eq ""} {
    puts "eco_final_slew: $net_name left over the antenna rule: no driver cell or no free point"
    continue
  }
  incr split
}
puts "eco_final_slew: $split nets split in all"
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [[$inst getMaster] getName]} {
    incr changed_cells
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco_final_slew: $changed_cells new or resized cells"
if {$changed_cells} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement -max_displacement {200 40}
}
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
  lappend changed $net
}
puts "eco_final_slew: [llength $changed] changed nets, wires of [eco_take_up_wires $changed] taken up"
global_route -end_incremental
if {[llength $changed]} {
  eco_detailed_route "slew round" $::env(ECO_FINAL_LOG)
  set failing [check_antennas -report_file $::env(REPORTS_DIR)/eco_final_antennas_slew.log]
  puts "eco_final_slew: $failing nets break the antenna rule after the slew round"
  set failing [eco_antenna_rounds $failing $::env(REPORTS_DIR)/eco_final_antennas_slew.log \
    eco_final_antennas_slew $::env(ECO_FINAL_ANTENNA_ROUNDS) _S eco_final_slew]
  puts "eco_final_slew: $failing nets break the antenna rule at the end"
  set left [eco_route_cleanup $::env(REPORTS_DIR)/5_5_eco_final_slew_drc.rpt $::env(ECO_ROUTE_CLEANUP_TRIES) eco_final_slew]
  puts "eco_final_slew: $left detailed-route violations left"
}
write_db $::env(RESULTS_DIR)/5_5_eco_final_slew.odb

# ======================================================================
# Fill
# ======================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
