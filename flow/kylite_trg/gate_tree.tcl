# ----------------------------------------------------------------------
# gate_tree.tcl                   Clock-gate tree buffers out of the cluster
# ----------------------------------------------------------------------
# Sourced by cts.tcl after the tree builder, ahead of the balance.
#
# The builder gives the 50 clock gates a tree of their own below clk_top
# and puts its upper buffers at their loads' centre, which for gates in
# the north band, the south strip and the south-east area is the middle
# of the partition cluster. Legalised into the 40 um channel between the
# partition rows, those buffers have nets that the global route takes
# out of the crowded channel: in run t24 the root net ran 3,064 um and
# each of the two nets below it 3,491 and 3,629 um, for the 300 to
# 1,200 um between their pins. The first ECO put eight repeaters on them
# (clock_guides.tcl), which the delay cells ahead of the gates, sized on
# placement parasitics at the tree stage, had not allowed for, and the
# gated registers came 1.4 to 2.9 ns after the ungated ones (run record
# top_route_9).
#
# Here each buffer of the gate tree that drives only other buffers of
# that tree moves to its loads' centre, lowest level first, and from
# inside the cluster's band to the nearest point outside it. Its nets
# then run in the open rows, as placement parasitics assume, and the
# delay cells are sized for the wires that the route will give.
proc gate_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc relocate_gate_tree {root_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findInst $root_name]
  if {$root eq "NULL"} { error "gate_tree: no buffer $root_name" }

  # The cluster with its band, from the partition placements
  set halo [expr {round($::env(TOP_PARTITION_HALO) * $dbu)}]
  set margin [expr {round(6 * $dbu)}]
  set x0 ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trg_quadrant"} continue
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {$x0 eq ""} { error "gate_tree: no partition placed" }
  set x0 [expr {$x0 - $halo - $margin}]
  set y0 [expr {$y0 - $halo - $margin}]
  set x1 [expr {$x1 + $halo + $margin}]
  set y1 [expr {$y1 + $halo + $margin}]

  # Buffers of the tree, level by level from the root
  set levels [list [list $root]]
  while {1} {
    set next {}
    foreach inst [lindex $levels end] {
      set net [gate_tree_output $inst]
      if {$net eq ""} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match *clkbuf* [[$load getMaster] getName]] && [gate_tree_output $load] ne ""} {
          lappend next $load
        }
      }
    }
    if {![llength $next]} break
    lappend levels $next
  }

  set moved 0
  for {set level [expr {[llength $levels] - 1}]} {$level >= 0} {incr level -1} {
    foreach inst [lindex $levels $level] {
      set net [gate_tree_output $inst]
      set loads {}
      set dummies {}
      set only_buffers 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match clkload* [$load getName]]} {
          lappend dummies $load
        } elseif {[string match *clkbuf* $master] && [gate_tree_output $load] ne ""} {
          lappend loads $load
        } else {
          set only_buffers 0
        }
      }
      if {!$only_buffers || ![llength $loads]} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {round($sum_x / [llength $loads])}]
      set y [expr {round($sum_y / [llength $loads])}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        # Nearest side of the band
        set best [list [expr {$x - $x0}] $x0 $y]
        foreach option [list [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x $y0] \
                          [list [expr {$y1 - $y}] $x $y1]] {
          if {[lindex $option 0] < [lindex $best 0]} { set best $option }
        }
        lassign $best - x y
      }
      lassign [$inst getLocation] old_x old_y
      $inst setLocation $x $y
      foreach dummy $dummies { $dummy setLocation $x $y }
      incr moved
      puts [format "gate_tree: %s from (%.0f, %.0f) to (%.0f, %.0f), %d loads" [$inst getName] \
        [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $loads]]
    }
  }
  puts "gate_tree: $moved buffers of the gate tree moved"
}

# The builder also clusters gates that lie far apart onto one leaf: in
# run t25 one leaf in the cluster channel drove the north merge's
# snapshot gate in the north band and a south configuration gate in the
# south strip, 1.5 mm apart, and their registers came 0.9 and 0.6 ns
# after the ungated ones. A gate more than reach_um from its leaf gets a
# buffer of its own, of the leaf's kind, fed from the net that feeds the
# leaf nearest the gate, so that it keeps the tree's depth. The buffer
# stands halfway from that leaf to the gate, or nearer the gate where
# that point lies in a macro: standing beside the gate, two such buffers
# put 1,000 um branches on one net of the tree, whose loads came to
# 0.87 ns of slew at ss against 0.75 (run c5). A leaf left with no gate
# goes, with its dummy loads.
# A point within 2 um of a macro
proc gate_tree_in_macro {x y} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} { return 1 }
  }
  return 0
}

proc split_far_gates {root_name reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  # Leaves of the gate tree: its buffers that drive a gate
  set leaves {}
  set pending [list [$block findInst $root_name]]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [gate_tree_output $inst]
    if {$net eq ""} continue
    set drives_gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match *sdlclkp* $master]} {
        set drives_gate 1
      } elseif {[string match *clkbuf* $master] && [gate_tree_output $load] ne ""} {
        lappend pending $load
      }
    }
    if {$drives_gate} { lappend leaves $inst }
  }
  set count 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    foreach iterm [[gate_tree_output $leaf] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set gate [$iterm getInst]
      if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
      lassign [$gate getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach} continue
      set best ""
      set best_distance 0
      foreach other $leaves {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      set feed [[$best findITerm A] getNet]
      lassign [$best getLocation] bx by
      set place [list $x $y]
      foreach f {0.5 0.6 0.7 0.8 0.9} {
        set px [expr {round($bx + $f * ($x - $bx))}]
        set py [expr {round($by + $f * ($y - $by))}]
        if {![gate_tree_in_macro $px $py]} { set place [list $px $py]; break }
      }
      set name clk_gate_leaf_[incr ::gate_leaf_count]
      set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
      $buffer setLocation {*}$place
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$buffer findITerm X] connect $out
      $iterm disconnect
      $iterm connect $out
      incr count
      puts [format "gate_tree: %s %.0f um from %s gets %s at (%.0f, %.0f), fed like %s" [$gate getName] \
        [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}] [$leaf getName] $name \
        [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] [$best getName]]
    }
  }
  # Leaves left without a gate or any other real load
  foreach leaf $leaves {
    set net [gate_tree_output $leaf]
    set real 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        set real 1
      }
    }
    if {$real} continue
    puts "gate_tree: [$leaf getName] drives no gate any more and goes, with [llength $dummies] dummy loads"
    foreach dummy $dummies { odb::dbInst_destroy $dummy }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
  puts "gate_tree: $count gates with a leaf of their own"
}
set ::gate_leaf_count 0
