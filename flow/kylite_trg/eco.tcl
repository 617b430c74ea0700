# ----------------------------------------------------------------------
# eco.tcl                         Timing and clock ECO before the final route
# ----------------------------------------------------------------------
# Reads ECO_INPUT, the global route with its diodes (5_1_grt.odb) in the
# first round or an earlier round's routed database, and repairs it in
# place: the clock edits that eco_clock.tcl found are made, the SRAM
# chains get their scan taps, long nets are buffered, setup and hold are
# repaired, and only the new and resized cells are legalised.
# eco_route.tcl then routes the top in detail.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# ======================================================================
# Cells and nets before the edits
# ======================================================================
# A net's signature (eco_procs.tcl) lists its pins with their cells'
# masters and places. A net whose signature changes loses its wire.
source [file join [file dirname [info script]] eco_procs.tcl]

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_signature $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# ======================================================================
# Clock edits
# ======================================================================
# The edits (eco_move, eco_bypass and eco_buffer, eco_procs.tcl) are
# made inside an incremental global route, which routes their nets
# again from the database's guides.

# The first round reads the global route's parasitics, which stand only
# once the edits are made, and routes the changed nets again by an
# incremental global route. A later round reads the routed input's
# extracted parasitics first, for every net that the edits leave alone,
# and the resizer estimates the nets that it changes. Its incremental
# route of many new clock nets did not end within 20 minutes, so
# eco_route.tcl routes that round's result globally from the start.
if {![grt::have_routes]} { error "eco: the routed database holds no global route guides" }
set ::clock_tree_built 1
if {$::env(ECO_PARASITICS) eq "extraction"} {
  read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco$::env(ECO_ROUND)_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco$::env(ECO_ROUND)_fast.spef
  source $::env(TOP_SDC_FILE)
}

set incremental [expr {$::env(ECO_PARASITICS) ne "extraction"}]
source [file join [file dirname [info script]] sram_chains.tcl]
if {$incremental} { global_route -start_incremental }
# The clock edits file also copies gates off the detours of critical
# paths (eco_clone, detours.tcl)
source [file join [file dirname [info script]] detours.tcl]
source $::env(RESULTS_DIR)/5_4_eco$::env(ECO_ROUND)_clock.tcl
tap_sram_chains
# Repeaters on clock nets whose global routes run long
if {$incremental && $::env(ECO_CLOCK_ROUTE_LENGTH) > 0} {
  source [file join [file dirname [info script]] clock_guides.tcl]
  repeat_long_clock_guides $::env(ECO_CLOCK_ROUTE_LENGTH) $::env(ECO_CLOCK_ROUTE_SPAN)
}
if {$incremental} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$::env(ECO_ROUND)_clock.rpt
}

if {$::env(ECO_PARASITICS) ne "extraction"} {
  estimate_parasitics -global_routing
  source $::env(TOP_SDC_FILE)
  estimate_parasitics -global_routing
}

proc eco_report {stage} {
  puts "eco: ---- $stage ----"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach kind {slew capacitance} {
    puts "eco: $stage: [sta::max_${kind}_violation_count] $kind violations"
  }
}
eco_report "routed"

# ======================================================================
# Repair
# ======================================================================
# The slew margin leaves room for the antenna diodes that eco_route.tcl
# adds. Setup is repaired to the sign-off figure and hold with 0.1 ns
# to spare, for the detailed route's coupling.
hold_sram_chains 1

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_report "repair_design"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
eco_report "repair_timing -setup"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "repair_timing -hold"

# ======================================================================
# Legalisation of the new and resized cells
# ======================================================================
if {$incremental} { global_route -start_incremental }
set locked {}
set ::eco_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [[$inst getMaster] getName]} {
    dict set ::eco_cells $name 1
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] cells held, [dict size $::eco_cells] new or resized cells to legalise"
source [file join [file dirname [info script]] clear_channels.tcl]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# ======================================================================
# Wires of the changed nets
# ======================================================================
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed changed nets destroyed"

if {$incremental} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$::env(ECO_ROUND).rpt
  estimate_parasitics -global_routing
  eco_report "incremental global route"
  write_guides $::env(RESULTS_DIR)/route_eco$::env(ECO_ROUND).guide
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco$::env(ECO_ROUND).odb
