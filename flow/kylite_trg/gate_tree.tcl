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
