# ----------------------------------------------------------------------
# port_balance.tcl                Port registers balanced on the routed top
# ----------------------------------------------------------------------
# Sign-off holds every register on a path from an input port or to an
# output port of the clock clk within 0.5 ns of the mean clock arrival
# of all the clock's registers, at every corner. Each arrival is taken
# midway between early and late (the SDC helper ::clock_arrival, which
# the constraints source for the port budgets), so the late arrivals
# that the repair reads stand about 0.35 ns (the 5% late derate) after
# sign-off's.
#
# On sign-off's extraction of run t27's first-ECO route the NW pixel
# and frame registers came 0.58 ns after the mean: their leaves hang on
# the repeaters clk_route_1 and clk_route_3 on the die's west edge,
# which a level-5 tree buffer feeds from 0.8 mm away; the earliest port
# register came 0.49 ns before it. Run t29's first version of this
# balance brought the early groups up towards the latest group instead
# of the mean, and counted a nested group's delay twice: a pixel
# register behind a delay cell below an already delayed leaf came
# 0.72 ns late.
#
# port_balance_edit reads each port register's arrival and the chain of
# clock buffers above it, and edits, worst register first, until every
# port register lies within ECO_PORT_WINDOW ns of the mean or no edit
# is left:
# - a late register's nearest buffer B (from its leaf up) whose driver P
#   is a clock buffer is hung on P's input net, which takes P's measured
#   delay off every register below B, as long as the new wire from P's
#   driver to B is at most ECO_PORT_REACH um longer than the wire from P
#   to B and no port register below B comes more than ECO_PORT_WINDOW ns
#   early; the first such B that takes off enough is chosen, else the
#   one that takes off most;
# - an early register's leaf buffer gets delay cells and clock buffers
#   ahead of it (ahead of its port registers themselves where a delay
#   cell or a gate drives them, since a delay cell behind a small buffer
#   slows by far more), so that the group's earliest port register comes
#   ECO_PORT_MARGIN ns inside the window and none comes later than
#   ECO_PORT_WINDOW ns after the mean. The cells' delays are those that
#   gate_balance_edit measured.
# Each edit's shift is added to every register below it, its own and
# the mean, so that nested groups count it once. The repair that
# follows times the moved registers.

# Clock pins of the clock's registers on port paths
proc port_balance_registers {clock_pins} {
  set found [dict create]
  set inputs [all_inputs -no_clocks]
  if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
      set pin [[$end target_clk_path] pin]
      if {[dict exists $clock_pins $pin]} { dict set found $pin 1 }
    }
  }
  set outputs [all_outputs]
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      if {[dict exists $clock_pins $pin]} { dict set found $pin 1 }
    }
  }
  return [dict keys $found]
}

# The clock buffers above a register's clock pin, nearest first
proc port_balance_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [gate_balance_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} break
    lappend chain $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

# The driver cell of a register's clock net (a buffer, a delay cell or a gate)
proc port_balance_driver {iterm} {
  set driver [gate_balance_driver [$iterm getNet]]
  if {$driver eq ""} { return "" }
  return [$driver getInst]
}

proc port_balance_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { error "port_balance: no pin $pin_name" }
  return [get_property $pin arrival_max_rise]
}

proc port_balance_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc port_balance_distance {a b} {
  lassign [port_balance_um $a] ax ay
  lassign [port_balance_um $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Every register of the clock with its arrival at the slow corner and
# the names of the buffers above it; the port registers among them
proc port_balance_measure {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $pins]} { error "port_balance: no arrivals of clk" }
  set corner slow
  if {![dict exists $means $corner]} { error "port_balance: no corner $corner among [dict keys $means]" }
  set registers [dict create]
  dict for {pin corners} $pins {
    dict set registers $pin [sta::time_sta_ui [dict get $corners $corner]]
  }
  set ports [port_balance_registers $registers]
  return [list $registers $ports [sta::time_sta_ui [dict get $means $corner]]]
}

proc port_balance_report {label} {
  lassign [port_balance_measure] registers ports mean
  set worst 0.0
  set worst_name ""
  set over 0
  foreach pin $ports {
    set off [expr {[dict get $registers $pin] - $mean}]
    if {abs($off) > abs($worst)} { set worst $off; set worst_name [get_full_name $pin] }
    if {abs($off) > $::env(ECO_PORT_WINDOW)} { incr over }
  }
  puts [format "port_balance: %s: %d port registers of %d, mean %.3f ns, worst %s %+.3f ns, %d more than %.2f ns off" \
          $label [llength $ports] [dict size $registers] $mean $worst_name $worst $over $::env(ECO_PORT_WINDOW)]
}

proc port_balance_edit {} {
  set block [ord::get_db_block]
  set window $::env(ECO_PORT_WINDOW)
  set margin $::env(ECO_PORT_MARGIN)
  set reach  $::env(ECO_PORT_REACH)
  set coarse $::gate_balance_coarse
  set fine   $::gate_balance_fine
  lassign [port_balance_measure] registers ports mean
  # Chains of every register, by the register's instance name
  set time   [dict create]
  set chains [dict create]
  set drivers [dict create]
  set is_port [dict create]
  foreach pin [dict keys $registers] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    dict set time $name [dict get $registers $pin]
    set chain {}
    foreach inst [port_balance_chain $iterm] { lappend chain [$inst getName] }
    dict set chains $name $chain
    set driver [port_balance_driver $iterm]
    dict set drivers $name [expr {$driver eq "" ? "" : [$driver getName]}]
  }
  foreach pin $ports { dict set is_port [[[sta::sta_to_db_pin $pin] getInst] getName] 1 }
  set count [dict size $time]
  puts [format "port_balance: %d port registers of %d, mean %.3f ns" [dict size $is_port] $count $mean]

  set shift [dict create]
  set edits {}
  set used [dict create]
  set stuck [dict create]
  for {set step 0} {$step < 60} {incr step} {
    # Arrivals with the planned edits
    set effective [dict create]
    set sum 0.0
    dict for {name t} $time {
      set value $t
      if {[dict exists $shift $name]} { set value [expr {$value + [dict get $shift $name]}] }
      foreach buffer [dict get $chains $name] {
        if {[dict exists $shift $buffer]} { set value [expr {$value + [dict get $shift $buffer]}] }
      }
      dict set effective $name $value
      set sum [expr {$sum + $value}]
    }
    set now_mean [expr {$sum / $count}]
    set worst ""
    set worst_off 0.0
    foreach name [dict keys $is_port] {
      if {[dict exists $stuck $name]} continue
      set off [expr {[dict get $effective $name] - $now_mean}]
      if {abs($off) > abs($worst_off)} { set worst $name; set worst_off $off }
    }
    if {$worst eq "" || abs($worst_off) <= $window} break
    set chain [dict get $chains $worst]

    if {$worst_off > 0} {
      # Late: hang a buffer on its driver's input net
      set needed [expr {$worst_off - $window + $margin}]
      set choice ""
      set best_saving 0.0
      for {set k 0} {$k + 1 < [llength $chain]} {incr k} {
        set b_name [lindex $chain $k]
        set p_name [lindex $chain [expr {$k + 1}]]
        if {[dict exists $used $b_name] || [dict exists $used $p_name]} continue
        set b [$block findInst $b_name]
        set p [$block findInst $p_name]
        set p_input [[$p findITerm A] getNet]
        set g_iterm [gate_balance_driver $p_input]
        if {$g_iterm eq ""} continue
        set g [$g_iterm getInst]
        set extra [expr {[port_balance_distance $g $b] - [port_balance_distance $p $b]}]
        if {$extra > $reach} continue
        set saving [expr {[port_balance_arrival $p_name/X] - [port_balance_arrival $p_name/A]}]
        # No port register below B may come too early
        set fits 1
        foreach name [dict keys $is_port] {
          if {[lsearch -exact [dict get $chains $name] $b_name] < 0} continue
          if {[dict get $effective $name] - $saving - $now_mean < -$window} { set fits 0; break }
        }
        if {!$fits} continue
        if {$saving >= $needed} { set choice [list $b_name $p_name [$g getName] $saving $extra]; break }
        if {$saving > $best_saving} { set best_saving $saving; set choice [list $b_name $p_name [$g getName] $saving $extra] }
      }
      if {$choice eq ""} {
        puts [format "port_balance: %s %+.3f ns late, no buffer above it can be moved" $worst $worst_off]
        dict set stuck $worst 1
        continue
      }
      lassign $choice b_name p_name g_name saving extra
      dict set used $b_name 1
      dict set used $p_name 1
      dict set shift $b_name [expr {-$saving}]
      lappend edits [list move $b_name $p_name $g_name]
      puts [format "port_balance: %s %+.3f ns late: %s hung on the input net of %s (driven by %s), %.3f ns earlier, %.0f um more wire" \
              $worst $worst_off $b_name $p_name $g_name $saving $extra]
      continue
    }

    # Early: delay ahead of its leaf buffer, or ahead of its group's
    # port registers
    set driver [dict get $drivers $worst]
    set leaf [lindex $chain 0]
    set leaf_master ""
    if {$leaf ne ""} { set leaf_master [[[$block findInst $leaf] getMaster] getName] }
    if {$leaf ne "" && $leaf eq $driver && [string match *clkbuf* $leaf_master] && ![string match *clkdlybuf* $leaf_master]} {
      set point $leaf
      set members {}
      foreach name [dict keys $is_port] {
        if {[lsearch -exact [dict get $chains $name] $leaf] >= 0} { lappend members $name }
      }
    } else {
      set point ""
      set members {}
      foreach name [dict keys $is_port] {
        if {[dict get $drivers $name] eq $driver} { lappend members $name }
      }
    }
    set key [expr {$point ne "" ? $point : "regs:$driver"}]
    if {[dict exists $used $key]} {
      dict set stuck $worst 1
      continue
    }
    set lowest 1e9
    set highest -1e9
    foreach name $members {
      set off [expr {[dict get $effective $name] - $now_mean}]
      set lowest [expr {min($lowest, $off)}]
      set highest [expr {max($highest, $off)}]
    }
    set needed [expr {-$window + $margin - $lowest}]
    set room [expr {$window - $highest}]
    set best ""
    for {set n_coarse 0} {$n_coarse <= 1} {incr n_coarse} {
      for {set n_fine 0} {$n_fine <= 4} {incr n_fine} {
        if {$n_coarse + $n_fine == 0} continue
        set delay [expr {$n_coarse * $coarse + $n_fine * $fine}]
        if {$delay > $room} continue
        set score [expr {abs($delay - $needed) + $::env(ECO_GATE_EDIT_COST) * ($n_coarse + $n_fine)}]
        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $n_coarse $n_fine $delay] }
      }
    }
    if {$best eq ""} {
      puts [format "port_balance: %s %+.3f ns early, no delay fits below %.3f ns" $worst $worst_off $room]
      dict set stuck $worst 1
      continue
    }
    lassign $best score n_coarse n_fine delay
    dict set used $key 1
    if {$point ne ""} {
      dict set shift $point $delay
    } else {
      foreach name $members { dict set shift $name $delay }
    }
    lappend edits [list delay $point $driver $members $n_coarse $n_fine]
    puts [format "port_balance: %s %+.3f ns early: %d delay cells and %d buffers (%.3f ns) ahead of %s" \
            $worst $worst_off $n_coarse $n_fine $delay [expr {$point ne "" ? $point : "the port registers of $driver"}]]
  }
  if {[dict size $stuck]} { puts "port_balance: [dict size $stuck] port registers left outside the window" }

  # The edits; the names count on across passes
  if {![info exists ::port_balance_added]} { set ::port_balance_added 0 }
  set added 0
  foreach edit $edits {
    if {[lindex $edit 0] eq "move"} {
      lassign $edit kind b_name p_name g_name
      set b [$block findInst $b_name]
      set net [[[$block findInst $p_name] findITerm A] getNet]
      set iterm [$b findITerm A]
      $iterm disconnect
      $iterm connect $net
      continue
    }
    lassign $edit kind point driver members n_coarse n_fine
    if {$point ne ""} {
      set load_iterms [list [[$block findInst $point] findITerm A]]
    } else {
      set load_iterms {}
      foreach name $members { lappend load_iterms [[$block findInst $name] findITerm CLK] }
    }
    set dbu [$block getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $load_iterms {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $load_iterms] / double($dbu)}]
    set y [expr {$sum_y / [llength $load_iterms] / double($dbu)}]
    foreach cell [concat [lrepeat $n_coarse $::env(ECO_GATE_DELAY_CELL)] [lrepeat $n_fine $::env(ECO_GATE_FINE_CELL)]] {
      set new eco_port_delay_$::port_balance_added
      incr ::port_balance_added
      incr added
      eco_insert_cell $load_iterms $cell $new $x $y
    }
  }
  puts "port_balance: [llength $edits] edits, $added cells put in"
}

# Late port registers that the edits above leave more than WINDOW ns
# after the mean are taken off their leaf buffer and get a clkbuf_8 of
# their own at their centre, fed from the leaf's input net, so that the
# leaf's loaded delay (0.35 to 0.5 ns at ss) gives way to that of a
# lightly loaded cell (about 0.2 ns). On run c7's touch-up, hanging a
# buffer on a higher tree net (the edit above) slowed that net's other
# branch by 0.38 ns at sign-off, which the estimate of the new wire had
# not shown (run record top_route_18); this edit leaves the tree above
# the leaf as it is. Uses clock_split.tcl. Returns the cells added.
proc port_balance_split_late {window} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [port_balance_measure] registers ports mean
  set groups [dict create]
  foreach pin $ports {
    set off [expr {[dict get $registers $pin] - $mean}]
    if {$off <= $window} continue
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [port_balance_driver $iterm]
    if {$leaf eq "" || ![string match *clkbuf* [[$leaf getMaster] getName]]} {
      puts [format "port_balance: %s %+.3f ns late, below no clock buffer, left" [get_full_name $pin] $off]
      continue
    }
    dict lappend groups [$leaf getName] [list $iterm $off]
  }
  set added 0
  dict for {leaf_name entries} $groups {
    set leaf [$block findInst $leaf_name]
    set input [[$leaf findITerm A] getNet]
    set iterms [lmap entry $entries { lindex $entry 0 }]
    lassign [clock_split_centre $iterms] cx cy
    set name [clock_split_name clk_port_leaf]
    set cell [eco_insert_cell $iterms sky130_fd_sc_hd__clkbuf_8 $name [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    set a [$cell findITerm A]
    $a disconnect
    $a connect $input
    incr added
    set worst [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
    puts [format "port_balance: %d port registers up to %+.3f ns late off %s onto %s" \
      [llength $iterms] $worst $leaf_name $name]
  }
  puts "port_balance: $added leaves for late port registers"
  return $added
}
