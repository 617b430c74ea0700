# ----------------------------------------------------------------------
# port_balance.tcl                Port registers balanced on the routed top
# ----------------------------------------------------------------------
# Sign-off holds every register beside a port of the clock clk within
# 0.5 ns of their mean clock arrival. On run t27's first-ECO route it
# read 0.605 ns: the NW pixel registers, at the die's NW corner, hang on
# leaves that a repeater feeds from a tree buffer 1.5 mm away, and came
# 0.6 ns after the mean, while the NE pixel registers came 0.3 ns before
# it. No buffer lies nearer the root within reach of the late leaves.
#
# port_balance_edit finds the registers that take a pixel input or give
# a trigger output through logic alone, groups them by the clock buffer
# that drives them, and puts delay cells and clock buffers ahead of each
# buffer whose registers' mean arrival lies more than
# ECO_PORT_TOLERANCE ns before the latest group's mean less
# ECO_PORT_SPAN ns, so that all groups come within that span of the
# latest. The cells' delays are those that gate_balance_edit measured.
# Every register on such a buffer moves with it; the repair that follows
# times them.

# Registers reached from the ports named by the patterns through logic
# alone, at most eight cells deep
proc port_balance_registers {input_patterns output_patterns} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set input 0
    set output 0
    foreach pattern $input_patterns { if {[string match $pattern $name]} { set input 1 } }
    foreach pattern $output_patterns { if {[string match $pattern $name]} { set output 1 } }
    if {$input} {
      set pending [list [list $net 0]]
      while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[is_register $inst]} {
            dict set found [$inst getName] 1
          } elseif {$depth < 8 && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
            set next [output_net $inst]
            if {$next ne ""} { lappend pending [list $next [expr {$depth + 1}]] }
          }
        }
      }
    }
    if {$output} {
      set pending [list [list $net 0]]
      while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        set driver [gate_balance_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
        } elseif {$depth < 8 && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
            lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The port registers by the cell that drives their clock pin, each group
# with its mean arrival
proc port_balance_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach name [port_balance_registers $::env(ECO_PORT_INPUTS) $::env(ECO_PORT_OUTPUTS)] {
    set inst [$block findInst $name]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [gate_balance_driver $net]
    if {$driver eq ""} continue
    dict lappend groups [[$driver getInst] getName] $name/CLK
  }
  set result {}
  dict for {driver pins} $groups {
    lappend result [list $driver $pins [gate_balance_mean $pins]]
  }
  return $result
}

proc port_balance_report {label} {
  set arrivals {}
  foreach group [port_balance_groups] {
    foreach pin [lindex $group 1] { lappend arrivals [get_property [get_pins $pin] arrival_max_rise] }
  }
  set sum 0.0
  foreach value $arrivals { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / max(1, [llength $arrivals])}]
  set arrivals [lsort -real $arrivals]
  set worst [expr {max($mean - [lindex $arrivals 0], [lindex $arrivals end] - $mean)}]
  puts [format "port_balance: %s: %d port registers, mean %.3f ns, %.3f to %.3f ns, %.3f ns at most from the mean" \
          $label [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end] $worst]
}

proc port_balance_edit {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set coarse $::gate_balance_coarse
  set fine $::gate_balance_fine
  port_balance_report "routed"
  set groups [port_balance_groups]
  set latest -1e9
  foreach group $groups { set latest [expr {max($latest, [lindex $group 2])}] }
  set target [expr {$latest - $::env(ECO_PORT_SPAN)}]
  puts [format "port_balance: %d clock buffers, the latest group at %.3f ns, the others brought up to %.3f ns" \
          [llength $groups] $latest $target]
  set added 0
  foreach group [lsort -real -index 2 $groups] {
    lassign $group driver pins mean
    set early [expr {$target - $mean}]
    set inst [$block findInst $driver]
    if {$early <= $::env(ECO_PORT_TOLERANCE)} continue
    set best [list $early 0 0]
    for {set n_coarse 0} {$n_coarse <= 1} {incr n_coarse} {
      for {set n_fine 0} {$n_fine <= 4} {incr n_fine} {
        set left [expr {abs($early - $n_coarse * $coarse - $n_fine * $fine)}]
        if {$left + $::env(ECO_GATE_EDIT_COST) * ($n_coarse + $n_fine) < [lindex $best 0]} {
          set best [list $left $n_coarse $n_fine]
        }
      }
    }
    lassign $best left n_coarse n_fine
    # Ahead of a clock buffer; ahead of the registers themselves where a
    # delay cell or a gate drives them, since a delay cell slows by far
    # more than the buffer's own delay behind a small buffer
    set master [[$inst getMaster] getName]
    if {[string match *clkbuf* $master] && ![string match *clkdlybuf* $master]} {
      set load_iterms [list [$inst findITerm A]]
      set load_pins [list $driver/A]
      set where "ahead of it"
    } else {
      set load_iterms {}
      set load_pins $pins
      foreach pin $pins { lappend load_iterms [[$block findInst [file dirname $pin]] findITerm CLK] }
      set where "ahead of its port registers"
    }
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
      set new eco_port_delay_$added
      incr added
      set net [[lindex $load_iterms 0] getNet]
      set loads {}
      foreach pin $load_pins { lappend loads [get_pins $pin] }
      set result [insert_buffer -net [$net getName] -load_pins $loads \
        -buffer_cell $cell -buffer_name $new -net_name ${new}_net -location [list $x $y]]
      set new_inst [$block findInst [get_full_name $result]]
      [[$new_inst findITerm X] getNet] setSigType CLOCK
    }
    puts [format "port_balance: %s (%s), %d port registers %.3f ns early, %d delay cells and %d buffers in %s" \
            $driver $master [llength $pins] $early $n_coarse $n_fine $where]
  }
  puts "port_balance: $added cells put in"
}
