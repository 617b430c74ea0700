# ----------------------------------------------------------------------
# clock_guides.tcl                Repeaters on clock nets with long global routes
# ----------------------------------------------------------------------
# Sourced by eco.tcl in the first round, inside the incremental global
# route of the clock edits, before timing is repaired.
#
# A few clock nets of the tree run far beyond their loads' distance: the
# tree builder legalised their drivers into the cluster's channels, and
# the global route took them out of the crowded channels on met1 and
# met2. In run t18 three nets of 3.7 to 4.1 mm, one of the register tree
# and two of the clock-gate tree, gave their loads up to 3.28 ns of slew
# at the slow corner against 0.75 ns and made their leaves late (run
# record top_route_6). Repeaters placed at the tree stage drew the clock
# wires into the channels, and the global route overflowed there (runs
# t20 and t21, run record top_route_7).
#
# Here the repeaters follow the global route itself. A clock net whose
# guides run longer than the given length gets a clkbuf_16 wherever its
# route, followed from the driver through the guides' gcells, passes a
# multiple of the span with a load still more than a third of the span
# further on. A repeater stands on the route, or on the nearest point
# beside no macro, and drives the part of the net beyond it.
proc guide_graph {net} {
  # Nodes are gcell centres "x,y"; a guide joins its gcells in a row,
  # and guides on other layers meet at shared gcells.
  set edges [dict create]
  set pitch 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set cell [expr {min($width, $height)}]
    if {$cell <= 0} continue
    set pitch $cell
    set points {}
    if {$width >= $height} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      for {set x [expr {[$box xMin] + $cell / 2}]} {$x < [$box xMax]} {incr x $cell} { lappend points "$x,$y" }
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set y [expr {[$box yMin] + $cell / 2}]} {$y < [$box yMax]} {incr y $cell} { lappend points "$x,$y" }
    }
    set previous ""
    foreach point $points {
      if {![dict exists $edges $point]} { dict set edges $point {} }
      if {$previous ne ""} {
        dict lappend edges $previous $point
        dict lappend edges $point $previous
      }
      set previous $point
    }
  }
  # Neighbouring gcells of different guides are joined too, so that a
  # turn between two guides is never lost.
  dict for {key -} $edges {
    lassign [split $key ,] x y
    foreach {dx dy} [list $pitch 0 -$pitch 0 0 $pitch 0 -$pitch] {
      set next "[expr {$x + $dx}],[expr {$y + $dy}]"
      if {[dict exists $edges $next] && [lsearch -exact [dict get $edges $key] $next] < 0} {
        dict lappend edges $key $next
      }
    }
  }
  return $edges
}

proc guide_nearest {edges x y} {
  set best ""
  set best_d 0
  dict for {key -} $edges {
    lassign [split $key ,] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < $best_d} {
      set best $key
      set best_d $d
    }
  }
  return $best
}

proc repeat_long_clock_guides {length_um span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - 4 * $dbu}] [expr {[$box yMin] - 4 * $dbu}] \
      [expr {[$box xMax] + 4 * $dbu}] [expr {[$box yMax] + 4 * $dbu}]]
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    # Length of the guides, from their long sides
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    }
    # Guides on several layers cover the same run, so the length is
    # judged on the graph's nodes below, and this is only a first filter
    if {$length < $length_um * $dbu} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set edges [guide_graph $net]
    if {![dict size $edges]} continue
    lassign [$driver getAvgXY] ok dx dy
    set root [guide_nearest $edges $dx $dy]

    # Path distances from the driver
    set dist [dict create $root 0]
    set parent [dict create $root ""]
    set front [list [list 0 $root]]
    while {[llength $front]} {
      set front [lsort -integer -index 0 $front]
      lassign [lindex $front 0] d key
      set front [lrange $front 1 end]
      if {$d > [dict get $dist $key]} continue
      lassign [split $key ,] x y
      foreach next [dict get $edges $key] {
        lassign [split $next ,] nx ny
        set nd [expr {$d + abs($nx - $x) + abs($ny - $y)}]
        if {![dict exists $dist $next] || $nd < [dict get $dist $next]} {
          dict set dist $next $nd
          dict set parent $next $key
          lappend front [list $nd $next]
        }
      }
    }
    set longest 0
    dict for {key d} $dist { set longest [expr {max($longest, $d)}] }
    if {$longest < $length_um * $dbu / 2} continue

    # The cut points on each load's way from the driver
    set cuts [dict create]
    set load_cuts [dict create]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok lx ly
      set point [guide_nearest $edges $lx $ly]
      if {![dict exists $dist $point]} {
        puts "clock_guides: [$net getName]: a load lies off the guides"
        continue
      }
      set reach [dict get $dist $point]
      set chain {}
      set key $point
      while {[dict get $parent $key] ne ""} {
        set up [dict get $parent $key]
        set d_up [dict get $dist $up]
        set d_key [dict get $dist $key]
        set mark [expr {($d_key / $span) * $span}]
        if {$mark > $d_up && $mark > 0 && $reach - $mark > $span / 3} {
          set cut "$up>$key"
          set chain [linsert $chain 0 $cut]
          if {![dict exists $cuts $cut]} { dict set cuts $cut [split $key ,] }
        }
        set key $up
      }
      dict set load_cuts $iterm $chain
    }
    if {![dict size $cuts]} continue

    set cut_inst [dict create]
    dict for {cut point} $cuts {
      lassign $point cx cy
      set inside 1
      foreach step {0 20 40 60 80 100 150 200 250 300} {
        foreach {sx sy} [list $step 0 -$step 0 0 $step 0 -$step] {
          set px [expr {$cx + $sx * $dbu}]
          set py [expr {$cy + $sy * $dbu}]
          set inside 0
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set inside 1; break }
          }
          if {!$inside} break
        }
        if {!$inside} break
      }
      set name clk_route_[incr ::clock_guide_count]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
      $inst setLocation $px $py
      $inst setPlacementStatus PLACED
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$inst findITerm X] connect $out
      dict set cut_inst $cut $inst
      lappend ::clock_guide_cells [$inst getName]
      incr count
      puts [format "clock_guides: %s on %s at (%.0f, %.0f), %.0f um along its route" $name [$net getName] \
        [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [expr {[dict get $dist [join $point ,]] / double($dbu)}]]
    }

    set fed [dict create]
    dict for {load chain} $load_cuts {
      set upstream $net
      foreach cut $chain {
        set inst [dict get $cut_inst $cut]
        if {![dict exists $fed $cut]} {
          [$inst findITerm A] connect $upstream
          dict set fed $cut 1
        }
        set upstream [[$inst findITerm X] getNet]
      }
      if {$upstream ne $net} {
        $load disconnect
        $load connect $upstream
      }
    }
    puts [format "clock_guides: %s runs %.0f um to its furthest gcell, %d repeaters" [$net getName] \
      [expr {$longest / double($dbu)}] [dict size $cuts]]
  }
  puts "clock_guides: $count repeaters on clock nets with long routes"
}
