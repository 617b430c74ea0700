# ----------------------------------------------------------------------
# eco_procs.tcl                   Netlist edits shared by the ECO stages
# ----------------------------------------------------------------------
# Sourced by eco_clock.tcl, eco.tcl, eco_route.tcl, eco_final.tcl,
# eco_final_antenna.tcl and eco_final_slew.tcl.
set ::eco_procs_dir [file dirname [file normalize [info script]]]

# A net's signature lists its pins with their cells' masters and
# places. A net whose signature changes loses its wire.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}
proc is_register {inst} { expr {[[$inst getMaster] findMTerm SCD] ne "NULL"} }
proc is_tree_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match *clkbuf* $name] || [string match *clkdlybuf* $name]}
}

# ======================================================================
# Clock edits
# ======================================================================
proc eco_move {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
proc eco_bypass {args} {
  set block [ord::get_db_block]
  foreach inst_name $args {
    set inst [$block findInst $inst_name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
proc eco_buffer {net_name name x y pins {master sky130_fd_sc_hd__clkbuf_8}} {
  # One name a call, since get_pins loses the escapes of bracketed
  # names given as a list
  set loads {}
  foreach pin $pins {
    set load [get_pins $pin]
    if {$load eq ""} { error "eco: no pin $pin" }
    lappend loads $load
  }
  insert_buffer -net $net_name -load_pins $loads -buffer_cell $master \
    -buffer_name $name -net_name ${name}_net -location [list $x $y]
}

# ======================================================================
# Wires and detailed route
# ======================================================================
# A clock cell ahead of the given load pins, centred on (x, y) in um,
# made in the database itself. insert_buffer stops once the parasitics
# have been estimated (EST-0104, inconsistent parasitics state), which a
# second pass of the last ECO's clock balance meets (eco_final.tcl);
# the timer follows the database's edits. Returns the new instance.
proc eco_insert_cell {load_iterms master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  # A touch-up runs the edits a second time on names that the first
  # run took: the name then gets a suffix
  set base $name
  for {set k 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr k} {
    set name ${base}_$k
  }
  set old [[lindex $load_iterms 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  if {$net eq "NULL"} { error "eco: net ${name}_net exists" }
  $net setSigType CLOCK
  set width  [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {round($x * $dbu - $width / 2.0)}] [expr {round($y * $dbu - $height / 2.0)}]
  $inst setPlacementStatus PLACED
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $net
  }
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    switch -- [$mterm getSigType] {
      POWER  { continue }
      GROUND { continue }
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $net
    } elseif {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $old
    }
  }
  return $inst
}

proc eco_take_up_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr count
  }
  return $count
}

# Detailed route of the nets without wires, the others staying as they
# are. The router can stop on a pin of an untouched net that the new
# cells' wires leave without an access point (DRT-1231). The pins are
# read from the stage's log, every net of their cells loses its wire,
# and the route starts again; after ECO_ROUTE_STOPS such stops, or on
# any other error, or with no pin in the log, every signal wire is taken
# up and the top is routed again on its guides. Each stop names one or
# two pins and costs about five minutes; the whole top's route takes an
# hour (run t29's last ECO and its slew round's test on t27 each stopped
# three times on RESET_B pins of registers).
# Violations at the end of a detailed route, from its last pass in the
# stage's log after the given offset
proc eco_route_log_violations {log start label} {
  if {![file exists $log]} { error "eco: no log $log for the route, $label" }
  set channel [open $log]
  seek $channel $start
  set text [read $channel]
  close $channel
  set counts [regexp -all -inline {Completing 100% with (\d+) violations} $text]
  if {![llength $counts]} { error "eco: no pass of the route, $label, in $log" }
  return [lindex $counts end]
}

proc eco_detailed_route {label log} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    puts "eco: detailed route, $label, try $try"
    set start [expr {[file exists $log] ? [file size $log] : 0}]
    # The router writes its report only where violations are left, so
    # an old one goes first
    set index [lsearch -exact $::eco_route_args -output_drc]
    if {$index >= 0} { file delete -force [lindex $::eco_route_args [expr {$index + 1}]] }
    if {![catch {detailed_route {*}$::eco_route_args} message]} {
      set ::eco_route_left [eco_route_log_violations $log $start $label]
      break
    }
    set pins {}
    if {[file exists $log]} {
      set channel [open $log]
      seek $channel $start
      set text [read $channel]
      close $channel
      foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
      }
    }
    puts "eco: detailed route, $label, stopped: $message; pins [join $pins {, }]"
    set stops [expr {[info exists ::env(ECO_ROUTE_STOPS)] ? $::env(ECO_ROUTE_STOPS) : 3}]
    if {$try > $stops || ![string match *DRT-1231* $message] || ![llength $pins]} {
      if {$try > $stops + 1} { error "eco: detailed route, $label: $message" }
      set nets {}
      foreach net [$block getNets] { lappend nets $net }
      puts "eco: wires of [eco_take_up_wires $nets] nets taken up; the top is routed again"
      continue
    }
    # The cell's nets are taken up, its reset net among them. On run c6
    # the antenna round's route then stood at 6,028 violations from its
    # sixth pass, and taking out the diodes beside the cell instead did
    # not give the pin an access point.
    set nets {}
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} { error "eco: no cell for pin $pin" }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [$iterm getNet] }
      }
    }
    puts "eco: wires of [eco_take_up_wires $nets] nets at those pins taken up"
  }
  if {![design_is_routed]} { error "eco: unrouted nets after the detailed route, $label" }
}

# ======================================================================
# Antenna reports and net splits
# ======================================================================
# Pins that break the rule in a check_antennas report, as net and pin
proc antenna_pins {report} {
  set channel [open $report]
  set found {}
  set net ""
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [lsearch -exact $found [list $net $pin]] < 0} {
      lappend found [list $net $pin]
    }
  }
  close $channel
  return $found
}
proc is_diode {inst} { string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName] }

# A point outside every macro (by 1 um) and inside the core (by 5 um), in DBU
proc eco_free_point {x y} {
  if {![info exists ::eco_macro_boxes]} {
    set block [ord::get_db_block]
    set ::eco_macro_boxes {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::eco_macro_boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
        [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
    }
    set core [$block getCoreArea]
    set ::eco_core_box [list [expr {[$core xMin] + 5000}] [expr {[$core yMin] + 5000}] \
      [expr {[$core xMax] - 5000}] [expr {[$core yMax] - 5000}]]
  }
  foreach box $::eco_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  lassign $::eco_core_box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Points every 10 um along a routed wire's segments, in DBU
proc eco_wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    if {$op <= 3} { set previous ""; continue }
    if {$op != 4 && $op != 5} continue
    lassign [$decoder getPoint] x y
    if {$previous ne ""} {
      lassign $previous px py
      set length [expr {abs($x - $px) + abs($y - $py)}]
      set steps [expr {max(1, int($length / 10000))}]
      for {set k 0} {$k <= $steps} {incr k} {
        lappend points [list [expr {$px + ($x - $px) * $k / double($steps)}] [expr {$py + ($y - $py) * $k / double($steps)}]]
      }
    }
    set previous [list $x $y]
  }
  return $points
}

# Distances along a routed wire, in DBU, from the route's point nearest
# (X, Y): a dict from each point of eco_wire_points, as "x,y", to its
# distance. Points of one place on different layers are one node, which
# joins the segments that a via or a junction joins.
proc eco_route_distances {wire x y} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges [dict create]
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    if {$op <= 3} { set previous ""; continue }
    if {$op != 4 && $op != 5} continue
    lassign [$decoder getPoint] px py
    if {$previous ne ""} {
      lassign $previous qx qy
      set length [expr {abs($px - $qx) + abs($py - $qy)}]
      set steps [expr {max(1, int($length / 10000))}]
      set last "$qx,$qy"
      for {set k 1} {$k <= $steps} {incr k} {
        set node "[expr {round($qx + ($px - $qx) * $k / double($steps))}],[expr {round($qy + ($py - $qy) * $k / double($steps))}]"
        set step [expr {$length / double($steps)}]
        dict lappend edges $last [list $node $step]
        dict lappend edges $node [list $last $step]
        set last $node
      }
    }
    set previous [list $px $py]
  }
  if {![dict size $edges]} { return [dict create] }
  set start ""
  set best 0
  foreach node [dict keys $edges] {
    lassign [split $node ,] nx ny
    set d [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$start eq "" || $d < $best} { set start $node; set best $d }
  }
  # Dijkstra on a few hundred nodes
  set distance [dict create $start 0.0]
  set open [dict create $start 0.0]
  while {[dict size $open]} {
    set node ""
    dict for {candidate d} $open {
      if {$node eq "" || $d < $nd} { set node $candidate; set nd $d }
    }
    dict unset open $node
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set d [expr {$nd + $length}]
      if {![dict exists $distance $next] || $d < [dict get $distance $next]} {
        dict set distance $next $d
        dict set open $next $d
      }
    }
  }
  return $distance
}

# A buffer (ECO_SPLIT_CELL) between a net's driver and the given loads,
# which it then drives. Where the net is routed, the buffer stands on
# its route, at the point outside every macro whose distance from the
# driver along the route is nearest half that of the loads' centre, so
# that a route that goes round a macro is split halfway along it (on run
# c7 a point as far from the driver as from the load in a straight line
# left 1.38 ns of slew at ss on a route round the partitions); else it
# stands on the straight line halfway, sliding towards the driver and
# then the loads in steps of 10 um to the first place outside every
# macro. The caller legalises the buffer. The net keeps its name and
# loses its wire. Returns the length from driver to loads in um, or ""
# where there is no driver cell or no free point.
proc eco_split_net {net load_iterms name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] ok dx dy; set driver $iterm }
  }
  if {$driver eq "" || ![llength $load_iterms]} { return "" }
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $load_iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set lx [expr {$sum_x / [llength $loads]}]
  set ly [expr {$sum_y / [llength $loads]}]
  set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
  set point ""
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set distance [eco_route_distances $wire $dx $dy]
    set target ""
    set nearest 0
    dict for {node d} $distance {
      lassign [split $node ,] x y
      set off [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$target eq "" || $off < $nearest} { set target $d; set nearest $off }
    }
    set best ""
    dict for {node d} $distance {
      lassign [split $node ,] x y
      if {![eco_free_point $x $y]} continue
      set off [expr {abs($d - $target / 2.0)}]
      if {$best eq "" || $off < $best} { set best $off; set point [list $x $y] }
    }
  }
  if {$point eq ""} {
    set steps [expr {max(2, int($length / 10000.0))}]
    for {set k 0} {2 * $k <= $steps && $point eq ""} {incr k} {
      foreach f [list [expr {0.5 - double($k) / $steps}] [expr {0.5 + double($k) / $steps}]] {
        set x [expr {$dx + $f * ($lx - $dx)}]
        set y [expr {$dy + $f * ($ly - $dy)}]
        if {[eco_free_point $x $y]} { set point [list $x $y]; break }
      }
    }
  }
  if {$point eq ""} { return "" }
  lassign $point x y
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $::env(ECO_SPLIT_CELL) \
    -buffer_name $name -net_name ${name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  puts [format "eco: %s split by %s at %.0f, %.0f, %d loads %.0f um from the driver" \
          [$net getName] $name [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $loads] [expr {$length / $dbu}]]
  return [expr {$length / $dbu}]
}

# ======================================================================
# Diodes
# ======================================================================
# A diode on the net, placed on the given pin's centre for the
# legaliser to move beside it. Returns the instance.
proc eco_diode_at_pin {net pin_name name label} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "$label: no cell for pin $pin_name" }
  lassign [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getAvgXY] ok x y
  # A later round or a touch-up may meet a name that an earlier one took
  set base $name
  for {set k 1} {[$block findInst $name] ne "NULL"} {incr k} { set name ${base}_$k }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] $name]
  [$diode findITerm DIODE] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

# One diode beside each pin that a check_antennas report names, with
# one free site on each side, the placed cells held still. Returns the
# nets with new diodes, by name.
proc eco_diodes_beside_pins {report prefix label} {
  return [eco_diodes_at [antenna_pins $report] $prefix $label]
}

# One diode beside each pin of the given {net pin} pairs, placed as
# eco_diodes_beside_pins places them
proc eco_diodes_at {entries prefix label} {
  set block [ord::get_db_block]
  set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 1 -right 1
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set added 0
  set rewired [dict create]
  foreach entry $entries {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "$label: no net $net_name from the antenna check" }
    eco_diode_at_pin $net $pin_name ANTENNA_${prefix}_$added $label
    incr added
    dict set rewired $net_name $net
  }
  puts "$label: $added diodes beside pins of [dict size $rewired] nets"
  if {$added} { detailed_placement -max_displacement {200 40} }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 0 -right 0
  global_connect
  check_placement
  return $rewired
}

# The worst side-area ratio of each failing pin in a check_antennas
# report, as {net pin ratio}
proc antenna_pin_ratios {report} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set worst [dict create]
  set net ""
  set pin ""
  set previous ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} {
      if {![regexp {ratio:\s+([0-9.]+)} $previous -> ratio]} {
        error "antenna_pin_ratios: no ratio before \"$line\" in $report"
      }
      set key [list $net $pin]
      if {![dict exists $worst $key] || [dict get $worst $key] < $ratio} { dict set worst $key $ratio }
    }
    set previous $line
  }
  set found {}
  dict for {key ratio} $worst { lappend found [list {*}$key $ratio] }
  return $found
}

# A net that reaches a register's asynchronous reset or set. An
# incremental route that takes such a net up stopped on RESET_B pins
# without access point on runs c5 and c6 (DRT-1231), so the antenna
# rounds leave these nets to the route of the whole top.
proc is_reset_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { return 1 }
  }
  return 0
}

# ======================================================================
# Antenna rounds
# ======================================================================
# Rounds of diodes, each routed incrementally, until no net breaks the
# rule or the rounds run out: each pin that the check names gets a diode
# beside it, placed by detailed_placement with every other cell held
# (eco_diodes_at), the incremental global route gives the nets with new
# diodes their guides, and only those nets lose their wires. Nets that
# reach a register's reset pin are left as they are (is_reset_net).
# On run c5's last-ECO route, 357 such diodes on 340 nets routed from
# 4,556 violations after the first pass to 75 after the fifth (run
# record top_route_17), where repair_antennas, which judges the global
# routes, put in 3,212 diodes and stood at 684 after the ninth. Each
# round's report is REPORTS_DIR/PREFIX_N.log; TAG names the diodes.
# Returns the nets that break the rule at the end.
proc eco_antenna_rounds {failing report prefix rounds tag label} {
  set block [ord::get_db_block]
  set round 0
  while {$failing && $round < $rounds} {
    incr round
    set entries {}
    set skipped 0
    foreach entry [antenna_pins $report] {
      set net [[ord::get_db_block] findNet [lindex $entry 0]]
      if {$net ne "NULL" && [is_reset_net $net]} { incr skipped; continue }
      lappend entries $entry
    }
    puts "$label: round $round, [llength $entries] pins, $skipped pins on reset nets left"
    if {![llength $entries]} break
    global_route -start_incremental
    set rewired [eco_diodes_at $entries ECO${tag}_$round $label]
    global_route -end_incremental
    puts "$label: round $round, wires of [eco_take_up_wires [dict values $rewired]] nets with new diodes taken up"
    eco_detailed_route "antenna round $round" $::env(ECO_FINAL_LOG)
    set report $::env(REPORTS_DIR)/${prefix}_$round.log
    set failing [check_antennas -report_file $report]
    puts "$label: $failing nets break the antenna rule after round $round"
  }
  return $failing
}

# ======================================================================
# Route clean-up
# ======================================================================
# A detailed route can end with a few violations that its last passes
# did not clear: run c5's whole-top route ended with two met2 shorts of
# one repeater net, routed through the NW partition's edge from the
# channel beside it. Each net that the router's final report names
# loses its wire and is routed again, up to TRIES times. Returns the
# violations left.
proc eco_route_violations {report} {
  if {![info exists ::eco_route_left]} { error "eco: no detailed route read yet" }
  if {$::eco_route_left == 0} { return [list 0 {}] }
  if {![file exists $report]} { error "eco: no detailed-route report $report" }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all {violation type:} $text]
  if {$count != $::eco_route_left} {
    error "eco: $report holds $count violations, the route's last pass $::eco_route_left"
  }
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set nets $name 1 }
  return [list $count [dict keys $nets]]
}

proc eco_route_cleanup {report tries label} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    lassign [eco_route_violations $report] count names
    puts "$label: $count detailed-route violations on [llength $names] nets"
    if {$count == 0 || $try > $tries} { return $count }
    set nets {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "$label: no net $name from $report" }
      if {[$net getSigType] in {POWER GROUND}} continue
      lappend nets $net
    }
    if {![llength $nets]} { return $count }
    # Each net is made new to the incremental global route, by its
    # driver's pin taken off and put back, so that it gets new guides
    global_route -start_incremental
    foreach net $nets {
      if {[$net isDoNotTouch]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $net
      }
    }
    global_route -end_incremental
    puts "$label: wires of [eco_take_up_wires $nets] nets in violations taken up"
    eco_detailed_route "clean-up $try" $::env(ECO_FINAL_LOG)
  }
}

# ======================================================================
# Antenna repair in the session of the route
# ======================================================================
# One diode beside each pin that breaks the rule on the detailed wires
# (eco_diodes_at, every other cell held), guides for the nets that they
# join from an incremental global route, and a detailed route of what
# changed, in the session whose route laid those wires, as the stock
# flow's detailed-route stage and the partition's ECO repair: the router
# keeps its pin access from that route and finds access only for the new
# cells. A route in a new session on a routed top stopped on RESET_B pins
# without access point (DRT-1231). On run c9's first round,
# repair_antennas put 2,277 diodes on 698 nets, packed at the corners of
# the partition cluster, and their route stood at 703 violations after
# ten passes. Returns the nets that break the rule at the end. Each
# check's report is REPORTS_DIR/PREFIX_N.log.
proc eco_antenna_in_session {iterations prefix label} {
  set report $::env(REPORTS_DIR)/${prefix}_0.log
  set failing [check_antennas -report_file $report]
  puts "$label: $failing nets break the antenna rule after the route"
  for {set iteration 1} {$failing && $iteration <= $iterations} {incr iteration} {
    global_route -start_incremental
    eco_diodes_at [antenna_pins $report] ${prefix}_$iteration $label
    global_route -end_incremental
    puts "$label: detailed route of the diodes, iteration $iteration"
    detailed_route {*}$::eco_route_args
    if {![design_is_routed]} { error "$label: unrouted nets after iteration $iteration" }
    set report $::env(REPORTS_DIR)/${prefix}_$iteration.log
    set failing [check_antennas -report_file $report]
    puts "$label: $failing nets break the antenna rule after iteration $iteration"
  }
  return $failing
}

# ======================================================================
# Slew repair in the session of the route
# ======================================================================
# The routed top is extracted at the slow corner by eco_extract.tcl in a
# process of its own, since an extraction rewrites the wires of its
# session, which the detailed router then refuses (DRT-1010). Each net
# with a pin over the design's slew limit less MARGIN% is split halfway
# along its route (eco_split_net), the new buffers are legalised with
# every other cell held, and the changed nets are routed in the session
# of the route, followed by its antenna repair. PREFIX names the files
# and the buffers. Returns the number of nets split.
proc eco_slew_in_session {margin limit rules prefix label} {
  set block [ord::get_db_block]
  set odb ${prefix}_slew_input.odb
  set spef $::env(RESULTS_DIR)/${prefix}_slew_slow.spef
  file delete -force $spef
  write_db $::env(RESULTS_DIR)/$odb
  set ::env(ECO_INPUT) $odb
  set ::env(ECO_EXTRACT_RULES) $rules
  set ::env(ECO_EXTRACT_SPEF) $spef
  set log $::env(LOG_DIR)/${prefix}_slew_extract.log
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
                [file join $::eco_procs_dir eco_extract.tcl] > $log 2>@1} message]} {
    error "$label: extraction for the slew check failed ($log): $message"
  }
  if {![file exists $spef]} { error "$label: extraction wrote no $spef ($log)" }
  estimate_parasitics -placement
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner slow $spef
  sta::set_path_divider /
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set_max_transition $target [current_design]
  set nets [eco_slew_violating_nets $label]
  set_max_transition $limit [current_design]
  puts [format "%s: %d nets with a pin over %.3f ns at the slow corner" $label [llength $nets] $target]
  if {![llength $nets]} { return 0 }

  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  set split 0
  foreach net $nets {
    if {[$net isDoNotTouch]} {
      puts "$label: [$net getName] held, not split"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
    set name ${prefix}_slew_$split
    for {set k 1} {[$block findInst $name] ne "NULL"} {incr k} { set name ${prefix}_slew_${split}_$k }
    if {[eco_split_net $net $loads $name] eq ""} {
      puts "$label: [$net getName] left over the slew limit: no driver cell, no load or no free point"
      continue
    }
    incr split
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]
        || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {$split} { detailed_placement -max_displacement {200 40} }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  check_placement
  global_route -end_incremental
  puts "$label: $split nets split; detailed route of the changed nets"
  detailed_route {*}$::eco_route_args
  if {![design_is_routed]} { error "$label: unrouted nets after the slew route" }
  return $split
}

# Nets with a pin over the maximum transition in force, from STA's report
proc eco_slew_violating_nets {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [string first "\\" $name] < 0} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port ne ""} continue
      error "$label: no pin $name in the slew report"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return [dict values $nets]
}
