# ----------------------------------------------------------------------
# cts.tcl                         SRAM clocks, balance and repair
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# SRAM clock pins
# ======================================================================
# Each SRAM clock pin gets a leaf buffer of its own beside the pin, fed
# from the net that feeds the nearest ungated leaf buffer of the top
# tree, so that the macro is clocked with the registers beside it. Hung
# on the leaf net itself, a pin up to 390 um away was clocked 2 ns after
# the leaf's registers, at the slow corner with extracted wire values,
# and its address failed hold by 0.5 ns.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

set leaves {}
set pending [list [output_net [$block findInst clk_top]]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      incr flops
    } elseif {[string match *clkbuf* [$master getName]] && [output_net $inst] ne ""} {
      lappend pending [output_net $inst]
    }
  }
  if {$flops && $driver ne ""} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

# The SRAM clock pins are those left open before the tree was built
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  foreach pin {clk0 clk1} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend sram_clock_pins [list [$inst getName] $pin] }
  }
}

if {![llength $leaves]} { error "clock: no leaf net of the top tree found" }
set ::sram_leaf_count 0
foreach pin $sram_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} { set feed [[[$leaf_iterm getInst] findITerm A] getNet] }
  }
  if {$feed eq "" || $feed eq "NULL"} { error "clock: no net feeds the leaf [$best getName]" }
  set name clk_sram_[incr ::sram_leaf_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$buffer findITerm X] connect $leaf_net
  $iterm connect $leaf_net
  puts [format "clock: %s/%s on %s from %s, %.0f um from its leaf" $inst_name $pin_name $name [$feed getName] \
    [expr {$best_distance / double($dbu)}]]
}
global_connect

# ======================================================================
# Clock-gate tree
# ======================================================================
# Its upper buffers leave the partition cluster (gate_tree.tcl). The
# tree's root is the buffer that clk_top drives beside the register
# tree's root.
source [file join [file dirname [info script]] gate_tree.tcl]
set gate_root ""
foreach iterm [[output_net [$block findInst clk_top]] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match *clkbuf* [[$inst getMaster] getName]] && ![string match clkbuf_regs* [$inst getName]]} {
    set gate_root [$inst getName]
  }
}
if {$gate_root eq ""} { error "clock: no clock-gate tree below clk_top" }
relocate_gate_tree $gate_root
split_far_gates $gate_root 300

# ======================================================================
# Long clock nets
# ======================================================================
# Off where TOP_CLOCK_REACH is 0 (config.mk gives the reason)
if {$::env(TOP_CLOCK_REACH) > 0} {
  source [file join [file dirname [info script]] clock_repeaters.tcl]
  estimate_parasitics -placement
  repair_long_clock_nets {clk_top pclk_entry} {}
  global_connect
}

# ======================================================================
# Small gated trees
# ======================================================================
source [file join [file dirname [info script]] gate_leaves.tcl]
collapse_gate_trees $::env(TOP_GATE_LEAVES) $::env(TOP_GATE_LEAF_CELL)
global_connect

# ======================================================================
# Balance
# ======================================================================
# The builder gives the clock gates a tree of their own, shallower than
# the register tree, so gated registers come early. Delay cells ahead of
# each early gate bring its registers level with the ungated ones. A
# partition's registers stand its view's clock tree path after its pin,
# and delay cells ahead of the top root, or of the trunk where the top
# is late, then put the top's registers level with them at the slow
# corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set channel [open [lsearch -inline $::env(SLOW_LIB_FILES) *trg_quadrant_slow.lib]]
set text [read $channel]
close $channel
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tree_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tree_max
set insertion [expr {($tree_min + $tree_max) / 2.0}]

# Register clock pins below a net, through clock buffers but not gates
proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm SCD] ne "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match *clkbuf* [$master getName]] || [string match *clkdlybuf* [$master getName]]} {
        set next [output_net $inst]
        if {$next ne ""} { lappend pending $next }
      }
    }
  }
  return $pins
}

# The timer is brought up to date first, since a property read before
# any report finds no arrivals.
proc mean_arrival {names} {
  report_worst_slack -max
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Delay cells in series ahead of one input pin
set ::delay_cell  sky130_fd_sc_hd__clkdlybuf4s50_2
set ::delay_count 0
proc delay_pin {inst_name pin_name count {cell ""}} {
  if {$cell eq ""} { set cell $::delay_cell }
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] ok x y
  set dbu [$block getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set name clk_delay_$::delay_count
    incr ::delay_count
    insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $inst_name/$pin_name] \
      -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

set ungated [registers_below [output_net [$block findInst clk_top]]]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set pins [registers_below [output_net $inst]]
    if {[llength $pins]} { lappend gates [list [$inst getName] $pins] }
  }
}

# The delay of one cell is measured ahead of the earliest gate, and only
# where that gate is due a whole cell: measured ahead of the first gate
# found early by 0.25 ns, it left that gate 0.5 to 0.7 ns late (runs
# t22f, t24, t25).
proc gate_offsets {level gates} {
  set offsets {}
  foreach gate $gates {
    lassign $gate name pins
    lappend offsets [list $name [expr {$level - [mean_arrival $pins]}]]
  }
  return [lsort -real -decreasing -index 1 $offsets]
}
set step 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set level [mean_arrival $ungated]
  set changed 0
  foreach entry [gate_offsets $level $gates] {
    lassign $entry name early
    if {$step == 0.0} {
      if {$early < 0.5} break
      set before [pin_arrival $name/CLK]
      delay_pin $name CLK 1
      estimate_parasitics -placement
      report_worst_slack -max
      set step [expr {[pin_arrival $name/CLK] - $before}]
      puts [format "clock: one %s adds %.3f ns" $::delay_cell $step]
      set early [expr {$early - $step}]
      incr changed
    }
    set count [expr {int(round($early / $step))}]
    if {$count > 0} {
      delay_pin $name CLK $count
      incr changed
    }
    puts [format "clock: %s registers %+.3f ns early, %d more delay cells" $name $early [expr {max(0, $count)}]]
  }
  estimate_parasitics -placement
  if {!$changed} break
}
# What is left of each early gate, up to half a delay cell, is taken up
# by clock buffers of about 0.2 ns: run t25 left the north configuration
# banks' active registers 0.35 to 0.38 ns early, and their inputs in the
# partitions then fell below the hold side of their budget.
set gate_fine_cell sky130_fd_sc_hd__clkbuf_2
set gate_fine_step 0.0
set level [mean_arrival $ungated]
foreach entry [gate_offsets $level $gates] {
  lassign $entry name early
  if {$gate_fine_step == 0.0} {
    if {$early < 0.15} break
    set before [pin_arrival $name/CLK]
    delay_pin $name CLK 1 $gate_fine_cell
    estimate_parasitics -placement
    report_worst_slack -max
    set gate_fine_step [expr {[pin_arrival $name/CLK] - $before}]
    puts [format "clock: one %s ahead of a gate adds %.3f ns" $gate_fine_cell $gate_fine_step]
    set early [expr {$early - $gate_fine_step}]
  }
  set count [expr {min(3, int(round($early / $gate_fine_step)))}]
  if {$count > 0} { delay_pin $name CLK $count $gate_fine_cell }
  puts [format "clock: %s registers %+.3f ns early, %d clock buffers" $name $early [expr {max(0, $count)}]]
}
estimate_parasitics -placement
foreach entry [gate_offsets [mean_arrival $ungated] $gates] {
  puts [format "clock: %s registers %+.3f ns early after the balance" {*}$entry]
}
if {$step == 0.0} { set step 0.5 }
set partition_pins {u_quad_nw/clk u_quad_ne/clk u_quad_sw/clk u_quad_se/clk}
for {set round 0} {$round < 3} {incr round} {
  set level [mean_arrival $ungated]
  set target [expr {[mean_arrival $partition_pins] + $insertion}]
  puts [format "clock: top registers at %.3f ns, partition registers at %.3f ns" $level $target]
  set count [expr {int(round(abs($level - $target) / $step))}]
  if {$count == 0} break
  if {$level < $target} {
    delay_pin clk_top A $count
  } else {
    delay_pin clk_trunk_1 A $count
  }
  estimate_parasitics -placement
}

# A delay cell adds about 1 ns at the slow corner, which left the
# partitions 0.47 ns ahead of the top's registers (run t16), so the rest
# is taken up by clock buffers of about 0.2 ns each.
set fine_cell sky130_fd_sc_hd__clkbuf_2
set fine_step 0.0
for {set round 0} {$round < 8} {incr round} {
  set level [mean_arrival $ungated]
  set target [expr {[mean_arrival $partition_pins] + $insertion}]
  set gap [expr {$level - $target}]
  puts [format "clock: top registers at %.3f ns, partition registers at %.3f ns" $level $target]
  if {abs($gap) < max(0.05, $fine_step / 2.0)} break
  if {$gap < 0} {
    delay_pin clk_top A 1 $fine_cell
  } else {
    delay_pin clk_trunk_1 A 1 $fine_cell
  }
  estimate_parasitics -placement
  set after [expr {[mean_arrival $ungated] - [mean_arrival $partition_pins] - $insertion}]
  set fine_step [expr {abs($after - $gap)}]
}
puts "clock: $::delay_count delay cells in the tree"

# ======================================================================
# Budgets and repair
# ======================================================================
# Port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
source [file join [file dirname [info script]] clear_channels.tcl]
check_placement -verbose
