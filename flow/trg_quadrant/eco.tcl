# ------------------------------------------------------------------
# eco.tcl                           trg_quadrant repair on extraction
# ------------------------------------------------------------------
# The global route reads some long nets well under their extracted
# load, so the routed partition is repaired once more on its own
# extraction. Only new and resized cells move.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/trg_quadrant/route_pre.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

if {![grt::have_routes]} { error "eco: the routed database holds no global route guides" }
global_route -start_incremental
remove_fillers

# ---- Extraction at both corners ----------------------------------
foreach layer {mcon via via2 via3 via4} ohms {9.3 4.5 3.41 3.41 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} rules {max min} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES).$rules.calibre
  write_spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  puts "eco: ---- $stage ----"
  report_worst_slack -max
  report_worst_slack -min
  foreach kind {slew capacitance} {
    puts "eco: $stage: [sta::max_${kind}_violation_count] $kind violations"
  }
}
eco_report "routed"

# ---- Repair --------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  dict set nets_before [$net getName] [lsort $pins]
}

repair_design -slew_margin 10 -cap_margin 10 -verbose
eco_report "repair_design"

# ---- Legalisation of new and resized cells -------------------------
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: $changed new or resized cells"
source flow/trg_quadrant/legalise.tcl
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ---- Wires of the changed nets -------------------------------------
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]} {
    set moved 0
    foreach iterm [$net getITerms] {
      if {![dict exists $before [[$iterm getInst] getName]] || \
          [dict get $before [[$iterm getInst] getName]] ne [[[$iterm getInst] getMaster] getName]} { set moved 1 }
    }
    if {!$moved} continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed changed nets taken up"
global_route -end_incremental

# The detailed router reads some of the flow's own routed wires as
# non-orthogonal (DRT-1010), so every signal wire is taken up and the
# partition is routed again on the guides.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} { error "eco: unrouted nets after the detailed route" }

# Antennas, as the flow repairs them after its own detailed route
if {[check_antennas]} {
  repair_antennas -ratio_margin 10
  check_placement
  detailed_route {*}$route_args
  if {![design_is_routed]} { error "eco: unrouted nets after the antenna route" }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ---- Fill ----------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
