# ----------------------------------------------------------------------
# clock_split.tcl                 Clock nets split on sign-off's parasitics
# ----------------------------------------------------------------------
# Sourced by eco_final.tcl, after eco_procs.tcl, with sign-off's
# extracted parasitics read. Both procedures judge every net first and
# then edit the database (eco_insert_cell), so that no decision reads a
# net that an earlier edit has changed. The clock-gate balance that
# follows in eco_final.tcl times the new cells.
#
# Run c6's sign-off (run record top_route_17) gave the two cases:
# - Leaves. A clkbuf_8 of the first ECO's long-leaf stage drove up to
#   17 register clock pins spread over 160 by 95 um, 0.09 pF, and their
#   slew came to 198 ps at tt against the limit of 150 ps (223 pins),
#   0.33 ns at ss. Each such leaf is split into groups of at most
#   MAX_GROUP registers, halved along the longer side of their box at
#   the median, and each group after the first gets a cell of the
#   leaf's own master at its centre, fed from the leaf's input net, so
#   that the registers keep the number of cells above them. A register
#   over SLEW more than REACH um from its leaf gets a clkbuf_4 of its own
#   beside it, below the leaf: on run c7 one SRAM address register
#   stood 430 um from a leaf of six registers and came to 150.5 ps at
#   tt. The tree builder's dummy loads (clkload*) stay on the leaf.
# - Tree nets. One net of the clock-gate tree ran 2,452 um from its
#   clkbuf_16 to ten loads, one of them 1,230 um away, and its pins came
#   to 0.84 ns at ss against the limit of 0.75 ns. Loads more than REACH
#   um from the driver are grouped within 300 um of each other, and each
#   group gets a clkbuf_16 halfway between the driver and the group's
#   centre, at the first point outside every macro.

# A cell name of the given prefix that the database does not hold yet,
# since a touch-up runs the splits a second time
proc clock_split_name {prefix} {
  set block [ord::get_db_block]
  if {![info exists ::clock_split_count($prefix)]} { set ::clock_split_count($prefix) 0 }
  while {[$block findInst ${prefix}_$::clock_split_count($prefix)] ne "NULL" ||
         [$block findNet ${prefix}_$::clock_split_count($prefix)_net] ne "NULL"} {
    incr ::clock_split_count($prefix)
  }
  set name ${prefix}_$::clock_split_count($prefix)
  incr ::clock_split_count($prefix)
  return $name
}

# Slew at the slow corner, in ns, of a database pin
proc clock_split_slew {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return 0.0 }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { return 0.0 }
  return $slew
}

# Groups of at most LIMIT pins, halved along the longer side
proc clock_split_groups {iterms limit} {
  if {[llength $iterms] <= $limit} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 0 }]
  set high [lmap point [lrange $sorted $half end] { lindex $point 0 }]
  return [concat [clock_split_groups $low $limit] [clock_split_groups $high $limit]]
}

proc clock_split_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Leaves whose register clock pins are over SLEW ns at the slow corner
proc clock_split_leaves {slew max_group reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plans {}
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} continue
    set net [output_net $inst]
    if {$net eq ""} continue
    set sinks {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_diode [$iterm getInst]] || [string match clkload* [[$iterm getInst] getName]]} continue
      # Repeaters of data nets may be clkbuf cells too: a leaf drives
      # clock pins only
      if {![is_register [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} { set registers_only 0; break }
      lappend sinks $iterm
    }
    if {!$registers_only || ![llength $sinks]} continue
    set worst 0.0
    foreach iterm $sinks { set worst [expr {max($worst, [clock_split_slew $iterm])}] }
    if {$worst <= $slew} continue
    # Registers far from the leaf go first
    lassign [[$inst findITerm X] getAvgXY] ok ix iy
    set near {}
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $ix) + abs($y - $iy) > $reach * $dbu && [clock_split_slew $iterm] > $slew} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    if {![llength $far] && [llength $near] <= $max_group} continue
    lappend plans [list $inst $near $far $worst]
  }
  set added 0
  foreach plan $plans {
    lassign $plan inst sinks far worst
    lassign [$inst getLocation] ix iy
    set input [[$inst findITerm A] getNet]
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      set name [clock_split_name clk_split_leaf]
      eco_insert_cell [list $iterm] sky130_fd_sc_hd__clkbuf_4 $name [expr {$x / $dbu}] [expr {$y / $dbu}]
      incr added
      puts [format "clock_split: %s/%s, %.0f um from %s, gets %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr {(abs($x - $ix) + abs($y - $iy)) / double($dbu)}] [$inst getName] $name]
    }
    if {[llength $sinks] <= $max_group} continue
    # The group nearest the leaf stays on it
    set groups {}
    foreach group [clock_split_groups $sinks $max_group] {
      lassign [clock_split_centre $group] cx cy
      lappend groups [list [expr {abs($cx - $ix) + abs($cy - $iy)}] $cx $cy $group]
    }
    set groups [lsort -real -index 0 $groups]
    foreach entry [lrange $groups 1 end] {
      lassign $entry distance cx cy group
      set name [clock_split_name clk_split_leaf]
      set cell [eco_insert_cell $group [[$inst getMaster] getName] $name [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
      set a [$cell findITerm A]
      $a disconnect
      $a connect $input
      incr added
    }
    puts [format "clock_split: %s, %d registers up to %.3f ns at ss, in %d groups" \
      [$inst getName] [llength $sinks] $worst [llength $groups]]
  }
  puts "clock_split: [llength $plans] leaves split, $added cells added"
  return $added
}

# Clock tree nets with a load over SLEW ns at the slow corner
proc clock_split_nets {slew reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plans {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_tree_buffer $inst] && ![string match *sdlclkp* $master]} continue
    set net [output_net $inst]
    if {$net eq "" || [$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set worst [expr {max($worst, [clock_split_slew $iterm])}]
      lappend loads $iterm
    }
    if {$worst <= $slew} continue
    set driver [$inst findITerm [expr {[string match *sdlclkp* $master] ? "GCLK" : "X"}]]
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    foreach iterm $loads {
      if {[is_diode [$iterm getInst]]} continue
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) > $reach * $dbu} { lappend far $iterm }
    }
    if {![llength $far]} {
      puts [format "clock_split: %s up to %.3f ns at ss has no load beyond %d um" [$net getName] $worst $reach]
      continue
    }
    lappend plans [list $net $dx $dy $far $worst]
  }
  set added 0
  foreach plan $plans {
    lassign $plan net dx dy far worst
    set groups {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx gy members
        if {abs($gx - $x) + abs($gy - $y) <= 300 * $dbu} {
          lappend members $iterm
          lset groups $index [list $gx $gy $members]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $x $y [list $iterm]] }
    }
    foreach group $groups {
      set members [lindex $group 2]
      lassign [clock_split_centre $members] cx cy
      set point ""
      for {set k 0} {$k <= 10 && $point eq ""} {incr k} {
        foreach f [list [expr {0.5 - 0.05 * $k}] [expr {0.5 + 0.05 * $k}]] {
          set x [expr {$dx + $f * ($cx - $dx)}]
          set y [expr {$dy + $f * ($cy - $dy)}]
          if {[eco_free_point $x $y]} { set point [list $x $y]; break }
        }
      }
      if {$point eq ""} {
        puts "clock_split: [$net getName] keeps [llength $members] far loads: no free point"
        continue
      }
      lassign $point x y
      set name [clock_split_name clk_split_net]
      eco_insert_cell $members sky130_fd_sc_hd__clkbuf_16 $name [expr {$x / $dbu}] [expr {$y / $dbu}]
      puts [format "clock_split: %s up to %.3f ns at ss, %s for %d loads at (%.0f, %.0f)" \
        [$net getName] $worst $name [llength $members] [expr {$x / $dbu}] [expr {$y / $dbu}]]
      incr added
    }
  }
  puts "clock_split: [llength $plans] tree nets over $slew ns, $added clkbuf_16 added"
  return $added
}
