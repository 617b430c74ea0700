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
# gate's registers nearest their place, the ungated registers' mean less
# the gate's ECO_GATE_EARLY, as long as that gains at least
# ECO_GATE_GAIN ns on a gate more than ECO_GATE_TOLERANCE ns off, each
# edit counting ECO_GATE_EDIT_COST ns against its choice. The
# timer must hold the routed parasitics; the edits come before the
# placement estimate (eco_final.tcl).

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
  set offsets {}
  foreach gate [gate_balance_gates] {
    lassign $gate inst pins
    lappend offsets [expr {[gate_balance_mean $pins] - $level}]
  }
  set offsets [lsort -real $offsets]
  set far 0
  foreach offset $offsets { if {abs($offset) > 0.25} { incr far } }
  puts [format "gate_balance: %s: %d gates, registers %+.3f to %+.3f ns against the ungated ones, %d more than 0.25 ns off" \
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

# The registers that a gate's registers should stand before the ungated
# ones, from ECO_GATE_EARLY (pairs of a gate pattern and ns)
proc gate_balance_early {name} {
  foreach {pattern early} $::env(ECO_GATE_EARLY) {
    if {[string match $pattern $name]} { return $early }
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
    set early [gate_balance_early $name]
    set late  [expr {[gate_balance_mean $pins] - $level + $early}]
    set chain [dict get $chains $name]
    # Each way of taking delay out: a set of the gate's own cells, or a
    # move up the tree past all of them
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
      lappend ways [list $removed $out "" [llength $out]]
    }
    if {$late > $tolerance} {
      set all {}
      foreach cell $chain { lappend all [lindex $cell 0] }
      foreach upstream [gate_balance_upstream $inst $chain] {
        lassign $upstream net saved
        lappend ways [list $saved $all $net [expr {[llength $all] + 1}]]
      }
    }
    set best [list [expr {abs($late)}] {} "" 0 0 $late]
    if {abs($late) > $tolerance} {
      foreach way $ways {
        lassign $way removed out move edits
        for {set n_coarse 0} {$n_coarse <= 2} {incr n_coarse} {
          for {set n_fine 0} {$n_fine <= 4} {incr n_fine} {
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
    puts [format "gate_balance: %s, %d registers at %+.3f ns against their place (%.2f ns early), %d cells out (%s)%s, %d delay cells and %d buffers in, then %+.3f ns by the measured delays" \
            $name [llength $pins] $late $early [llength $out] [join $out {, }] \
            [expr {$move eq "" ? "" : ", moved to $move"}] $n_coarse $n_fine $after]
  }

  set ::gate_balance_out {}
  set added 0
  set dbu [$block getDbUnitsPerMicron]
  foreach plan $plans {
    lassign $plan inst out move n_coarse n_fine
    if {[llength $out]} { eco_bypass {*}$out }
    lappend ::gate_balance_out {*}$out
    if {$move ne ""} { eco_move [$inst getName] CLK $move }
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    foreach cell [concat [lrepeat $n_coarse $coarse_cell] [lrepeat $n_fine $fine_cell]] {
      set new eco_gate_delay_$added
      incr added
      set net [[$inst findITerm CLK] getNet]
      # With one load, insert_buffer adds a number to the name given
      set result [insert_buffer -net [$net getName] -load_pins [get_pins [$inst getName]/CLK] \
        -buffer_cell $cell -buffer_name $new -net_name ${new}_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      [[[$block findInst [get_full_name $result]] findITerm X] getNet] setSigType CLOCK
    }
  }
  puts "gate_balance: [llength $plans] gates changed, [llength $::gate_balance_out] cells taken out, $added put in"
}
