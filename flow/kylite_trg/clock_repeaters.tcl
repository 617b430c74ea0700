# ----------------------------------------------------------------------
# clock_repeaters.tcl             Repeaters on long clock nets after the tree
# ----------------------------------------------------------------------
# Sourced by cts.tcl once the tree builder has run. The builder puts a
# level's buffer at the branch point of its H-tree and legalises it out
# of the partitions into the nearest channel, from where it drives its
# loads up to 1.3 mm away. Routed, such a net ran 3.7 mm, 3.2 mm of it on
# met1 and met2, and its loads saw 3.28 ns of slew at the slow corner
# (run t18, run record top_route_6). The -repair_clock_nets option of the
# builder left them as they were.
#
# Distances here are path lengths round the macros and the notch, on a
# grid of TOP_CLOCK_GRID um whose cells are free where their centre lies
# outside every macro (by 3 um) and inside the core. Every net of the
# tree below the hand-built trunks is split: its loads further than
# TOP_CLOCK_REACH um from the driver are grouped by the direction in
# which they lie, and each group gets a clkbuf_16 TOP_CLOCK_STEP um from
# the driver along the shortest free path to the group's centre, which
# then drives that group. The new nets are split again until every load
# lies within reach.
set ::clock_reach [expr {[info exists ::env(TOP_CLOCK_REACH)] ? $::env(TOP_CLOCK_REACH) : 350.0}]
set ::clock_step  [expr {[info exists ::env(TOP_CLOCK_STEP)] ? $::env(TOP_CLOCK_STEP) : 280.0}]
set ::clock_grid  [expr {[info exists ::env(TOP_CLOCK_GRID)] ? $::env(TOP_CLOCK_GRID) : 20.0}]
set ::clock_repeater_cell sky130_fd_sc_hd__clkbuf_16

# ======================================================================
# Grid of free cells
# ======================================================================
proc repeater_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - 3.0}] [expr {[$box yMin] / double($dbu) - 3.0}] \
      [expr {[$box xMax] / double($dbu) + 3.0}] [expr {[$box yMax] / double($dbu) + 3.0}]]
  }
  if {[info exists ::env(TOP_NOTCH)]} {
    lassign $::env(TOP_NOTCH) x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - 3.0}] [expr {$y0 - 3.0}] $x1 $y1]
  }
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / double($dbu) + 4.0}]
  set cy0 [expr {[$core yMin] / double($dbu) + 4.0}]
  set cx1 [expr {[$core xMax] / double($dbu) - 12.0}]
  set cy1 [expr {[$core yMax] / double($dbu) - 4.0}]
  set die [$block getDieArea]
  set ::grid_nx [expr {int(ceil([$die xMax] / double($dbu) / $::clock_grid))}]
  set ::grid_ny [expr {int(ceil([$die yMax] / double($dbu) / $::clock_grid))}]
  set ::grid_free {}
  for {set j 0} {$j < $::grid_ny} {incr j} {
    set y [expr {($j + 0.5) * $::clock_grid}]
    for {set i 0} {$i < $::grid_nx} {incr i} {
      set x [expr {($i + 0.5) * $::clock_grid}]
      set free [expr {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1}]
      if {$free} {
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { set free 0; break }
        }
      }
      lappend ::grid_free $free
    }
  }
}

# The free cell nearest to a point in um, searched in rings
proc grid_cell {x y} {
  set i0 [expr {min(max(int($x / $::clock_grid), 0), $::grid_nx - 1)}]
  set j0 [expr {min(max(int($y / $::clock_grid), 0), $::grid_ny - 1)}]
  for {set r 0} {$r < 40} {incr r} {
    set best -1
    set best_d 0.0
    for {set j [expr {$j0 - $r}]} {$j <= $j0 + $r} {incr j} {
      if {$j < 0 || $j >= $::grid_ny} continue
      for {set i [expr {$i0 - $r}]} {$i <= $i0 + $r} {incr i} {
        if {$i < 0 || $i >= $::grid_nx} continue
        if {max(abs($i - $i0), abs($j - $j0)) != $r} continue
        set cell [expr {$j * $::grid_nx + $i}]
        if {![lindex $::grid_free $cell]} continue
        set d [expr {hypot(($i + 0.5) * $::clock_grid - $x, ($j + 0.5) * $::clock_grid - $y)}]
        if {$best < 0 || $d < $best_d} {
          set best $cell
          set best_d $d
        }
      }
    }
    if {$best >= 0} { return $best }
  }
  return -1
}

# Path lengths in cells from one cell to every free cell
proc grid_distances {start} {
  set dist [lrepeat [expr {$::grid_nx * $::grid_ny}] -1]
  lset dist $start 0
  set front [list $start]
  set d 0
  while {[llength $front]} {
    incr d
    set next {}
    foreach cell $front {
      set i [expr {$cell % $::grid_nx}]
      set j [expr {$cell / $::grid_nx}]
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if {$ni < 0 || $nj < 0 || $ni >= $::grid_nx || $nj >= $::grid_ny} continue
        set n [expr {$nj * $::grid_nx + $ni}]
        if {[lindex $dist $n] >= 0 || ![lindex $::grid_free $n]} continue
        lset dist $n $d
        lappend next $n
      }
    }
    set front $next
  }
  return $dist
}

proc cell_centre {cell} {
  return [list [expr {($cell % $::grid_nx + 0.5) * $::clock_grid}] [expr {($cell / $::grid_nx + 0.5) * $::clock_grid}]]
}

# ======================================================================
# Splitting
# ======================================================================
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[$iterm isOutputSignal]} {
      set driver $point
    } else {
      lappend loads [list $iterm {*}$point]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} { return {} }
  lassign $driver x0 y0
  # A load within half the reach in a straight line is within reach by
  # any path that the macros leave, so most nets need no search.
  set near 1
  foreach load $loads {
    if {abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0) > $::clock_reach / 2.0} { set near 0; break }
  }
  if {$near} { return {} }
  set start [grid_cell $x0 $y0]
  if {$start < 0} { return {} }
  set from_driver [grid_distances $start]

  set groups [dict create]
  foreach load $loads {
    lassign $load iterm x y
    set cell [grid_cell $x $y]
    if {$cell < 0} continue
    set steps [lindex $from_driver $cell]
    if {$steps < 0} {
      puts "clock: [$net getName] has a load that no free path reaches"
      continue
    }
    if {$steps * $::clock_grid <= $::clock_reach} continue
    set dx [expr {$x - $x0}]
    set dy [expr {$y - $y0}]
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx > 0 ? "east" : "west"}]
    } else {
      set side [expr {$dy > 0 ? "north" : "south"}]
    }
    dict lappend groups $side [list {*}$load [expr {$steps * $::clock_grid}]]
  }

  set new_nets {}
  dict for {side group} $groups {
    set sx 0.0
    set sy 0.0
    set furthest 0.0
    foreach load $group {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
      set furthest [expr {max($furthest, [lindex $load 3])}]
    }
    set target [grid_cell [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    set to_target [grid_distances $target]
    # Down the path from the driver towards the group's centre
    set cell $start
    set left [expr {int(round($::clock_step / $::clock_grid))}]
    if {[lindex $to_target $cell] < 0} {
      puts "clock: no free path from the driver of [$net getName] to its $side loads"
      continue
    }
    while {$left > 0 && [lindex $to_target $cell] > 0} {
      set i [expr {$cell % $::grid_nx}]
      set j [expr {$cell / $::grid_nx}]
      set here [lindex $to_target $cell]
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if {$ni < 0 || $nj < 0 || $ni >= $::grid_nx || $nj >= $::grid_ny} continue
        set n [expr {$nj * $::grid_nx + $ni}]
        if {[lindex $to_target $n] == $here - 1} {
          set cell $n
          break
        }
      }
      incr left -1
    }
    if {$cell == $start} continue
    set point [cell_centre $cell]
    set pins {}
    foreach load $group {
      set iterm [lindex $load 0]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set name clk_rep_[incr ::clock_repeater_count]
    set result [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::clock_repeater_cell \
      -buffer_name $name -net_name ${name}_net -location $point]
    # With one load, insert_buffer names the buffer itself
    set name [get_full_name $result]
    set new_net [[[$block findInst $name] findITerm X] getNet]
    $new_net setSigType CLOCK
    puts [format "clock: %s on %s at (%.0f, %.0f) for %d %s loads, the furthest %.0f um away" $name [$net getName] \
      {*}$point [llength $group] $side $furthest]
    lappend new_nets $new_net
  }
  return $new_nets
}

# The nets of the tree: from the given roots down through clock buffers,
# inverters, delay cells and clock gates, skipping the nets named in the
# list.
proc clock_tree_nets {roots skip} {
  set block [ord::get_db_block]
  set nets {}
  set pending {}
  foreach root $roots {
    foreach iterm [[$block findInst $root] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[lsearch -exact $skip [$net getName]] < 0} { lappend nets $net }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match *clkbuf* $master] && ![string match *clkdlybuf* $master] \
          && ![string match *clkinv* $master] && ![string match *dlclkp* $master]} continue
      if {[string match *dlclkp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  return $nets
}

proc repair_long_clock_nets {roots skip} {
  repeater_grid
  if {![info exists ::clock_repeater_count]} { set ::clock_repeater_count 0 }
  set start $::clock_repeater_count
  set pending [clock_tree_nets $roots $skip]
  set rounds 0
  while {[llength $pending] && $rounds < 12} {
    incr rounds
    set next {}
    foreach net $pending {
      lappend next {*}[split_clock_net $net]
    }
    set pending $next
  }
  puts "clock: [expr {$::clock_repeater_count - $start}] repeaters on long clock nets, reach $::clock_reach um"
}
