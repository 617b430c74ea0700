# ----------------------------------------------------------------------
# gate_balance.tcl                Clock gates balanced on the routed top
# ----------------------------------------------------------------------
# The tree stage balanced each clock gate's registers against the
# ungated registers on placement parasitics (cts.tcl), with delay cells
# of about 0.95 ns and clock buffers of about 0.2 ns ahead of the gates.
# The routed top reads otherwise: on sign-off's extraction of run t27's
# first ECO, the gated registers came 0.63 ns early to 0.47 ns late, 20
# gates more than 0.25 ns late and 9 more than 0.25 ns early, and a late
# gate's whole delay cell was more than it was late.
#
# gate_balance_edit weighs, for each gate, every choice of the delay
# cells that stand ahead of it alone (taken out), or a move of its clock
# pin up the tree to a buffer within ECO_GATE_REACH um of it, together
# with up to two new delay cells and four new clock buffers (put in
# ahead of its clock pin), with each cell's delay as the routed top's
# own cells of that kind measure it. It makes the choice that brings the
# gate's registers nearest their place against the ungated registers' mean
# (gate_balance_place), as long as that gains at least
# ECO_GATE_GAIN ns on a gate more than ECO_GATE_TOLERANCE ns off, each
# edit counting ECO_GATE_EDIT_COST ns against its choice. The
# timer must hold the routed parasitics, with the nets of an earlier
# pass estimated from the placement (eco_final.tcl).

# Register clock pins below a net, through clock buffers but not gates
proc gate_balance_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[is_tree_buffer $inst] && [output_net $inst] ne ""} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $pins
}

proc gate_balance_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc gate_balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The delay cells and buffers that stand ahead of a gate and drive
# nothing else, nearest the gate first, each with its delay
proc gate_balance_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver_iterm [gate_balance_driver $net]
    if {$driver_iterm eq ""} break
    set driver [$driver_iterm getInst]
    if {![string match clk_delay_* [$driver getName]] && ![string match eco_gate_delay_* [$driver getName]]} break
    if {[llength [$net getITerms]] != 2} break
    set name [$driver getName]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    lappend chain [list $name [[$driver getMaster] getName] $delay]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc gate_balance_median {values fallback} {
  if {![llength $values]} { return $fallback }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc gate_balance_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set pins [gate_balance_registers [output_net $inst]]
    if {[llength $pins]} { lappend gates [list $inst $pins] }
  }
  return $gates
}

proc gate_balance_report {label} {
  set block [ord::get_db_block]
  report_worst_slack -max
  set level [gate_balance_mean [gate_balance_registers [output_net [$block findInst clk_top]]]]
  set shift [gate_balance_partition_shift]
  set offsets {}
  foreach gate [gate_balance_gates] {
    lassign $gate inst pins
    set off [expr {[gate_balance_mean $pins] - $level - [gate_balance_place [$inst getName] $shift]}]
    lappend offsets $off
    if {[llength $::env(ECO_GATE_PARTITION_EARLY)] && [string match [lindex $::env(ECO_GATE_PARTITION_EARLY) 0] [$inst getName]]} {
      puts [format "gate_balance: %s: %s %+.3f ns against its place" $label [$inst getName] $off]
    }
  }
  set offsets [lsort -real $offsets]
  set far 0
  foreach offset $offsets { if {abs($offset) > 0.25} { incr far } }
  puts [format "gate_balance: %s: %d gates, registers %+.3f to %+.3f ns against their place, %d more than 0.25 ns off" \
          $label [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $far]
}

# Nets up the tree from the top of a gate's own chain, through the
# tree's buffers, whose driver stands within ECO_GATE_REACH um of the
# gate: a late gate can hang there instead, with no detour. Each comes
# with the delay that the move saves.
proc gate_balance_upstream {gate chain} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_pin [get_pins [$gate getName]/CLK]
  set arrival [get_property $clock_pin arrival_max_rise]
  lassign [[$gate findITerm CLK] getAvgXY] ok gx gy
  if {[llength $chain]} {
    set net [[[$block findInst [lindex $chain end 0]] findITerm A] getNet]
  } else {
    set net [[$gate findITerm CLK] getNet]
  }
  set found {}
  for {set level 0} {$level < 3} {incr level} {
    set driver_iterm [gate_balance_driver $net]
    if {$driver_iterm eq ""} break
    set driver [$driver_iterm getInst]
    if {![is_tree_buffer $driver] || [$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
    set upper_iterm [gate_balance_driver $net]
    if {$upper_iterm eq ""} break
    set upper [$upper_iterm getInst]
    if {[[$upper getMaster] isBlock]} break
    lassign [$upper_iterm getAvgXY] ok ux uy
    if {abs($ux - $gx) + abs($uy - $gy) > $::env(ECO_GATE_REACH) * $dbu} continue
    set upper_pin [get_pins [$upper getName]/[[$upper_iterm getMTerm] getName]]
    # The short wire to the new pin, about 0.02 ns at the slow corner
    set saved [expr {$arrival - [get_property $upper_pin arrival_max_rise] - 0.02}]
    lappend found [list [$net getName] $saved]
  }
  return $found
}

# The partitions' registers against the ungated registers of the top,
# at the slow corner, each arrival midway between early and late as the
# constraints' clock-arrival helper gives it (in seconds, which
# sta::time_sta_ui turns into ns): the partitions' mean is
# the mean arrival at their clock pins plus the insertion delay that
# their slow view gives (midway between its min_clock_tree_path and
# max_clock_tree_path). The top's tree is balanced to the ungated
# registers, which stood 0.18 ns before the partitions' registers on run
# t32 and 0.02 ns after them on run t34 (run record top_route_13).
proc gate_balance_view_insertion {} {
  set partition $::env(ECO_GATE_PARTITION)
  set found ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] eq "${partition}_slow.lib"} { set found $lib }
  }
  if {$found eq ""} { error "gate_balance: no ${partition}_slow.lib in SLOW_LIB_FILES" }
  set file [open $found]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "gate_balance: no ${kind}_clock_tree_path rise in $found"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc gate_balance_partition_shift {} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk] name pins means
  set ungated [dict create]
  foreach pin [gate_balance_registers [output_net [$block findInst clk_top]]] { dict set ungated $pin 1 }
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {![dict exists $ungated [get_full_name $pin]]} continue
    if {![dict exists $corners slow]} { error "gate_balance: no slow-corner arrival at [get_full_name $pin]" }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $corners slow]]}]
    incr count
  }
  if {$count == 0} { error "gate_balance: no ungated register found by the clock-arrival helper" }
  set top [expr {$sum / $count}]
  set sum 0.0
  set quads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(ECO_GATE_PARTITION)} continue
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set at [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $at clk slow]} { error "gate_balance: no slow-corner clk arrival at [$inst getName]/clk" }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $at clk slow]]}]
    incr quads
  }
  if {$quads == 0} { error "gate_balance: no instance of $::env(ECO_GATE_PARTITION)" }
  set insertion [gate_balance_view_insertion]
  set partitions [expr {$sum / $quads + $insertion}]
  puts [format "gate_balance: ungated registers at %.3f ns and %d partitions' registers at %.3f ns (clock pins %.3f ns and insertion %.3f ns), midway at the slow corner" \
          $top $quads $partitions [expr {$sum / $quads}] $insertion]
  return [expr {$partitions - $top}]
}

# Where a gate's registers should stand against the ungated registers:
# ECO_GATE_PARTITION_EARLY (pairs of a gate pattern and ns) before the
# partitions' registers, ECO_GATE_EARLY (the same) before the ungated
# ones, or with them
proc gate_balance_place {name shift} {
  foreach {pattern early} $::env(ECO_GATE_PARTITION_EARLY) {
    if {[string match $pattern $name]} { return [expr {$shift - $early}] }
  }
  foreach {pattern early} [expr {[info exists ::env(ECO_GATE_EARLY)] ? $::env(ECO_GATE_EARLY) : ""}] {
    if {[string match $pattern $name]} { return [expr {-$early}] }
  }
  return 0.0
}

proc gate_balance_edit {} {
  set block [ord::get_db_block]
  set coarse_cell $::env(ECO_GATE_DELAY_CELL)
  set fine_cell   $::env(ECO_GATE_FINE_CELL)
  set tolerance   $::env(ECO_GATE_TOLERANCE)
  set gain        $::env(ECO_GATE_GAIN)
  report_worst_slack -max
  set level [gate_balance_mean [gate_balance_registers [output_net [$block findInst clk_top]]]]
  puts [format "gate_balance: ungated registers at %.3f ns" $level]
  set shift [gate_balance_partition_shift]

  # Each kind of cell's delay as the routed top's own cells give it
  set gates [gate_balance_gates]
  set chains [dict create]
  set measured [dict create]
  foreach gate $gates {
    lassign $gate inst pins
    set chain [gate_balance_chain $inst]
    dict set chains [$inst getName] $chain
    foreach cell $chain { dict lappend measured [lindex $cell 1] [lindex $cell 2] }
  }
  set coarse [gate_balance_median [expr {[dict exists $measured $coarse_cell] ? [dict get $measured $coarse_cell] : {}}] 0.95]
  set fine   [gate_balance_median [expr {[dict exists $measured $fine_cell] ? [dict get $measured $fine_cell] : {}}] 0.20]
  puts [format "gate_balance: %s %.3f ns, %s %.3f ns" $coarse_cell $coarse $fine_cell $fine]
  set ::gate_balance_coarse $coarse
  set ::gate_balance_fine $fine

  # Every choice first, then the edits, so that each gate is judged on
  # the routed top as it came
  set plans {}
  foreach gate $gates {
    lassign $gate inst pins
    set name  [$inst getName]
    set place [gate_balance_place $name $shift]
    set late  [expr {[gate_balance_mean $pins] - $level - $place}]
    set chain [dict get $chains $name]
    # The first cell of the chain, fed by a tree net, may take longer
    # than its kind's median, because of that net's slow edge: on
    # sign-off's extraction of run t32 the first of the three clock
    # buffers that the balance put ahead of the moved north snapshot gate
    # took 0.43 ns and the next two 0.17 and 0.19 ns. That excess passes
    # to the next cell, or the gate, when the cell goes.
    set excess 0.0
    if {[llength $chain]} {
      lassign [lindex $chain end] head_name head_master head_delay
      if {$head_master eq $coarse_cell} {
        set excess [expr {max(0.0, $head_delay - $coarse)}]
      } elseif {$head_master eq $fine_cell} {
        set excess [expr {max(0.0, $head_delay - $fine)}]
      }
    }
    set head [expr {[llength $chain] - 1}]
    # Each way of taking delay out: a set of the gate's own cells, or a
    # move up the tree past all of them. A move puts in at least one
    # cell, whose delay on the new net's edge the next pass then reads
    # and may take out.
    set ways {}
    for {set mask 0} {$mask < (1 << [llength $chain])} {incr mask} {
      set removed 0.0
      set out {}
      for {set index 0} {$index < [llength $chain]} {incr index} {
        if {$mask & (1 << $index)} {
          set removed [expr {$removed + [lindex $chain $index 2]}]
          lappend out [lindex $chain $index 0]
        }
      }
      if {[llength $chain] && ($mask & (1 << $head))} {
        set removed [expr {$removed - $excess}]
      }
      lappend ways [list $removed $out "" [llength $out] 0]
    }
    if {$late > $tolerance} {
      set all {}
      foreach cell $chain { lappend all [lindex $cell 0] }
      foreach upstream [gate_balance_upstream $inst $chain] {
        lassign $upstream net saved
        lappend ways [list $saved $all $net [expr {[llength $all] + 1}] 1]
      }
    }
    set best [list [expr {abs($late)}] {} "" 0 0 $late]
    if {abs($late) > $tolerance} {
      foreach way $ways {
        lassign $way removed out move edits slow
        for {set n_coarse 0} {$n_coarse <= 2} {incr n_coarse} {
          for {set n_fine 0} {$n_fine <= 4} {incr n_fine} {
            if {$slow && $n_coarse + $n_fine == 0} continue
            set after [expr {$late - $removed + $n_coarse * $coarse + $n_fine * $fine}]
            set cost [expr {abs($after) + $::env(ECO_GATE_EDIT_COST) * ($edits + $n_coarse + $n_fine)}]
            if {$cost < [lindex $best 0]} { set best [list $cost $out $move $n_coarse $n_fine $after] }
          }
        }
      }
    }
    lassign $best cost out move n_coarse n_fine after
    if {abs($late) <= $tolerance || abs($late) - abs($after) < $gain} {
      puts [format "gate_balance: %s, %d registers at %+.3f ns against their place, left" $name [llength $pins] $late]
      continue
    }
    lappend plans [list $inst $out $move $n_coarse $n_fine]
    puts [format "gate_balance: %s, %d registers at %+.3f ns against their place (%+.3f ns), %d cells out (%s)%s, %d delay cells and %d buffers in, then %+.3f ns by the measured delays" \
            $name [llength $pins] $late $place [llength $out] [join $out {, }] \
            [expr {$move eq "" ? "" : ", moved to $move"}] $n_coarse $n_fine $after]
  }

  set ::gate_balance_out {}
  if {![info exists ::gate_balance_added]} { set ::gate_balance_added 0 }
  set added 0
  set dbu [$block getDbUnitsPerMicron]
  foreach plan $plans {
    lassign $plan inst out move n_coarse n_fine
    if {[llength $out]} { eco_bypass {*}$out }
    lappend ::gate_balance_out {*}$out
    if {$move ne ""} { eco_move [$inst getName] CLK $move }
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    foreach cell [concat [lrepeat $n_coarse $coarse_cell] [lrepeat $n_fine $fine_cell]] {
      set new eco_gate_delay_$::gate_balance_added
      incr ::gate_balance_added
      incr added
      eco_insert_cell [list [$inst findITerm CLK]] $cell $new [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
  }
  puts "gate_balance: [llength $plans] gates changed, [llength $::gate_balance_out] cells taken out, $added put in"
}
