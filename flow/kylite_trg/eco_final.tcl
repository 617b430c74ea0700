# ----------------------------------------------------------------------
# eco_final.tcl                   Last ECO on the routed top, on sign-off's parasitics
# ----------------------------------------------------------------------
# Reads the routed top (ECO_FINAL_INPUT, without filler cells) with the
# parasitics that sign-off extracted from it (ECO_FINAL_SPEF_SLOW and
# ECO_FINAL_SPEF_FAST) and mends what that sign-off found:
# - clock tree nets with a load over ECO_FINAL_CLOCK_NET_SLEW at ss get
#   a clkbuf_16 halfway to their loads beyond ECO_FINAL_CLOCK_NET_REACH
#   um, and register leaves over ECO_FINAL_LEAF_SLEW at ss are split into
#   groups of at most ECO_FINAL_LEAF_GROUP registers (clock_split.tcl);
# - each clock gate whose registers come early or late against the
#   ungated registers, once the routes and the repeaters on the long
#   clock nets are in, gets delay cells or clock buffers ahead of it, or
#   loses some of those that the tree stage put there (gate_balance.tcl);
# - the registers on port paths are brought within a window of the
#   mean arrival of all the clock's registers, the early ones by delay
#   ahead of their leaves, the late ones by hanging a buffer above them
#   on its driver's input net, for sign-off's port skew
#   (port_balance.tcl);
# - slew, capacitance, setup and hold are repaired on the extracted
#   parasitics; the nets that the repair makes are estimated from the
#   placement;
# - nets still over the slew limit after the repair are split halfway
#   along their route by ECO_SPLIT_CELL;
# - each pin that breaks the antenna rule on the input route gets a
#   diode beside it, and where its ratio is over ECO_FINAL_ANTENNA_SPLIT,
#   which one diode does not cover, its net is split halfway first and
#   the new cell's input gets a diode too;
# - only new and resized cells are legalised, and the nets whose pins
#   changed or moved lose their wires. An incremental global route gives
#   them guides, and then every signal wire is taken up, and the stage
#   ends at 5_4_eco_final.odb;
# eco_route.tcl then routes the whole top on its guides and repairs its
# antennas and slew in the same session, and eco_final_antenna.tcl adds
# the filler cells.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_FINAL_INPUT) 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] route_pre.tcl]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] sram_chains.tcl]
source [file join [file dirname [info script]] gate_balance.tcl]
source [file join [file dirname [info script]] port_balance.tcl]
source [file join [file dirname [info script]] clock_split.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

proc read_signoff_parasitics {} {
  foreach {corner spef} [list slow $::env(ECO_FINAL_SPEF_SLOW) fast $::env(ECO_FINAL_SPEF_FAST)] {
    if {![file exists $spef]} { error "eco_final: no parasitics $spef" }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
read_signoff_parasitics
source $::env(TOP_SDC_FILE)

proc eco_report {stage} {
  puts "eco_final: ---- $stage ----"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach kind {slew capacitance} {
    puts "eco_final: $stage: [sta::max_${kind}_violation_count] $kind violations"
  }
}
eco_report "routed"

# Antennas of the input route, judged before any edit
set antenna_input $::env(REPORTS_DIR)/eco_final_antennas_input.log
puts "eco_final: [check_antennas -report_file $antenna_input] nets break the antenna rule on the input route"

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_signature $net]
}
# A cell is known by its name, master and place, since the gate balance
# can take a cell out and a later cell of this ECO take its name
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ======================================================================
# Edits and repair
# ======================================================================
global_route -start_incremental

# Late scan outputs lose their repeaters, for the repair to buffer again
source [file join [file dirname [info script]] scan_tail.tcl]
foreach port_name {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} {
  scan_tail_rebuffer $port_name $::env(ECO_SCAN_TAIL_MARGIN)
}

port_balance_report "routed"

# Clock nets and leaves over their slew, split before the balance
puts "eco_final: ---- clock splits ----"
clock_split_nets $::env(ECO_FINAL_CLOCK_NET_SLEW) $::env(ECO_FINAL_CLOCK_NET_REACH)
clock_split_leaves $::env(ECO_FINAL_LEAF_SLEW) $::env(ECO_FINAL_LEAF_GROUP) $::env(ECO_FINAL_LEAF_REACH)

# Edits that a run's sign-off calls for, from a file of eco_move,
# eco_bypass and eco_buffer calls (ECO_FINAL_EDITS, none by default)
if {[info exists ::env(ECO_FINAL_EDITS)] && $::env(ECO_FINAL_EDITS) ne ""} {
  puts "eco_final: edits of $::env(ECO_FINAL_EDITS)"
  source $::env(ECO_FINAL_EDITS)
}

# The placement estimate comes after each pass and the extracted
# parasitics, read again, then replace it on every net that they hold,
# so that the resizer estimates the nets that it makes. Without an
# estimate it gave them no wire at all (EST-0027): run t22d's repair put
# a clkbuf_1 at one end of an 800 um net, and 464 pins came out over the
# slew limit at sign-off. The netlist is edited before each estimate,
# since edits after it stop the repair (EST-0104).
# A second pass reads the first pass's nets on that estimate. On run
# t27's first-ECO route the first pass moved the north snapshot gate up
# to a level-1 tree net and put three clock buffers ahead of it, whose
# first, fed by that net's slow edge, took 0.43 ns instead of the 0.21 ns
# that the buffers of the gates' own chains take: the estimate put the
# gate's registers 0.17 ns after their place, and sign-off's extraction
# of run t32 0.16 ns after (run record top_route_13).
for {set pass 1} {$pass <= $::env(ECO_GATE_PASSES)} {incr pass} {
  puts "eco_final: ---- clock balance, pass $pass ----"
  gate_balance_edit
  port_balance_edit
  estimate_parasitics -placement
  read_signoff_parasitics
  eco_report "clock gates, pass $pass"
  gate_balance_report "after pass $pass, new nets estimated"
  port_balance_report "after pass $pass, new nets estimated"
}

# Late port registers left after the balance get a leaf of their own
if {[port_balance_split_late $::env(ECO_PORT_SPLIT_WINDOW)]} {
  estimate_parasitics -placement
  read_signoff_parasitics
  port_balance_report "after the late port leaves, new nets estimated"
}

# The SRAM chains stay whole. A touch-up also holds every net that
# reaches a register's reset pin, with its driver, as the antenna rounds
# leave them (is_reset_net), since the routes of changed nets stopped on
# RESET_B pins without access point (DRT-1231). On run c7's second
# touch-up the stop came all the same, on a RESET_B pin whose nets were
# all unchanged; the route's fall-back stood at 656 violations and the
# clean-up of eco_final_antenna.tcl then ended at none (run record
# top_route_18).
hold_sram_chains 1
set held_resets {}
set held_reset_drivers {}
if {$::env(ECO_FINAL_ROUTE) eq "changed"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || ![is_reset_net $net]} continue
    $net setDoNotTouch 1
    lappend held_resets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 1
        lappend held_reset_drivers [$iterm getInst]
      }
    }
  }
  puts "eco_final: [llength $held_resets] reset nets and [llength $held_reset_drivers] of their drivers held"
}
repair_design -slew_margin $::env(ECO_FINAL_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_report "repair_design"
# Without buffer removal: on run t30 the repair stopped at its first
# move, an unbuffering on the incremental global route (GRT-0703, no
# segment to the pin's position)
repair_timing -setup -setup_margin $::env(ECO_FINAL_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
eco_report "repair_timing -setup"
repair_timing -hold -hold_margin $::env(ECO_FINAL_HOLD_MARGIN) -verbose
eco_report "repair_timing -hold"

# ======================================================================
# Nets that the repair leaves over the slew limit
# ======================================================================
# On run c6 four repeater inputs stayed over the limit after the repair,
# up to 1.239 ns at ss, on nets routed up to 2,074 um round the
# partitions, which the repair did not buffer (run record
# top_route_17). Each is split halfway along its route; clock nets are
# the clock splits' (clock_split.tcl).
proc slew_violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    # A register's pin matches with its brackets escaped, a bus bit of a
    # macro's pin (u_quad_nw/st_wr_data[34]) only as reported
    set pin {}
    if {[string first "\\" $name] < 0} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} { set pin [get_pins -quiet $name] }
    if {$pin eq ""} { error "eco_final: no pin $name in the slew report" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return [dict values $nets]
}
set split 0
foreach net [slew_violating_nets] {
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    puts "eco_final: [$net getName] over the slew limit is a clock or held net, left"
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
  if {[eco_split_net $net $loads eco_slew_split_$split] eq ""} {
    puts "eco_final: [$net getName] left over the slew limit: no driver cell, no load or no free point"
    continue
  }
  incr split
}
puts "eco_final: $split nets over the slew limit split"

# ======================================================================
# Antennas of the input route
# ======================================================================
# Of the 320 nets over the rule after run c6's last ECO, 154 had been
# over on its input route, and 127 of its 334 pins had a side-area ratio
# over 2,600, where one diode raises the limit from 400 to about 2,774
# (the kit's ratio table for the diode's 0.435 um2). A pin over
# ECO_FINAL_ANTENNA_SPLIT has its net split halfway along the route
# first, so that each half ends at a diode.
set diode_entries {}
set antenna_split 0
foreach entry [antenna_pin_ratios $antenna_input] {
  lassign $entry net_name pin_name ratio
  set net [$block findNet $net_name]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$net eq "NULL" || $inst eq "NULL"} {
    puts "eco_final: antenna pin $pin_name on $net_name is gone after the repair"
    continue
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "eco_final: antenna pin $pin_name is gone after the repair"
    continue
  }
  set net [$iterm getNet]
  if {$net in $held_resets} {
    puts "eco_final: antenna pin $pin_name is on the held reset net [$net getName], left"
    continue
  }
  if {$ratio > $::env(ECO_FINAL_ANTENNA_SPLIT) && ![$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
    set name eco_antenna_split_$antenna_split
    if {[eco_split_net $net [list $iterm] $name] ne ""} {
      incr antenna_split
      set net [$iterm getNet]
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        lappend diode_entries [list [[[$cell findITerm A] getNet] getName] [$cell getName]/A]
      }
    }
  }
  lappend diode_entries [list [$net getName] $pin_name]
}
puts "eco_final: $antenna_split antenna nets split, [llength $diode_entries] diodes to place"
foreach net $held_resets { $net setDoNotTouch 0 }
foreach inst $held_reset_drivers { $inst setDoNotTouch 0 }
estimate_parasitics -placement
read_signoff_parasitics
eco_report "slew and antenna splits"

# ======================================================================
# Legalisation of the new and resized cells
# ======================================================================
set locked {}
set ::eco_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]
      || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set ::eco_cells $name 1
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco_final: [llength $locked] cells held, [dict size $::eco_cells] new or resized cells to legalise"
source [file join [file dirname [info script]] clear_channels.tcl]
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose
if {[llength $diode_entries]} { eco_diodes_at $diode_entries ECO_FINAL eco_final }

# ======================================================================
# Routes of the changed nets
# ======================================================================
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
  lappend changed $net
}
set destroyed [eco_take_up_wires $changed]
puts "eco_final: [llength $changed] changed nets, wires of $destroyed taken up"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt

# After the first ECO the changed nets alone do not route in this top:
# on run c5 their route stood at 45,363 violations after its first pass
# and at 28,461 after its fifth, as on run c4, while the first ECO's
# antenna stage routed the whole top in 25 minutes. The whole top is
# routed again (ECO_FINAL_ROUTE=whole). A touch-up on a finished last
# ECO (ECO_FINAL_ROUTE=changed, eco-top-touch) routes only the changed
# nets, since each route of the whole top puts a new set of about 230
# nets over the antenna rule (run c7).
if {$::env(ECO_FINAL_ROUTE) eq "whole"} {
  puts "eco_final: wires of [eco_take_up_wires [$block getNets]] nets taken up; the top is routed again"
} elseif {$::env(ECO_FINAL_ROUTE) eq "changed"} {
  puts "eco_final: only the changed nets are routed again"
} else {
  error "eco_final: ECO_FINAL_ROUTE is $::env(ECO_FINAL_ROUTE), not whole or changed"
}
write_db $::env(RESULTS_DIR)/5_4_eco_final.odb

# The whole top is routed, and its antennas repaired, by eco_route.tcl in
# a session of its own
if {$::env(ECO_FINAL_ROUTE) eq "whole"} { exit }

source $::env(PRE_DETAIL_ROUTE_TCL)
set ::eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_final_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_final.log -verbose 1 -drc_report_iter_step 5]
eco_detailed_route "changed nets" $::env(ECO_FINAL_LOG)
write_db $::env(RESULTS_DIR)/5_4_eco_final_route.odb
