# ----------------------------------------------------------------------
# detours.tcl                     Gates cloned off detours of critical paths
# ----------------------------------------------------------------------
# Sourced by eco_clock.tcl, which finds the gates on the global route's
# parasitics and writes an eco_clone call for each into the clock edits
# file, and by eco.tcl, which makes the copies with the clock edits,
# before any parasitics are estimated in its session. Copies made after
# an estimate stopped the repair on its parasitics state (EST-0104, runs
# t21 and t22). A gate that serves loads on both sides of the die
# is placed by its heavier side, and a critical path through it to the
# other side makes the round trip: in run t18 the state address register
# u_regfile.state_addr[5] reached an inverter 1.5 mm west, beside the
# north SRAMs' address loads, and came back 1.5 mm east to the write
# strobes u_regfile.pmt_write, through 5 ns of repeaters, and missed
# setup by 0.295 ns (run record top_route_6). Timing repair sizes and
# buffers such a path but does not move the gate.
#
# For each setup path within the margin (up to 8 to each endpoint),
# each gate on it (not a buffer)
# is measured from the gate before it to the gate after it, through
# buffers only. Where the gate lies more than TOP_DETOUR um off the
# straight way between them, and its other inputs are driven from
# within TOP_DETOUR / 2 of that way's middle, a copy of the gate goes at
# the middle, fed from the same signals, and takes over the next gate's
# input. Buffers left without loads are removed.
proc detour_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern {*__buf_* *__clkbuf_* *__dlygate* *__dlymetal*} {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc detour_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc detour_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc detour_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The copies to make, as lists of gate, its input pin on the path, the
# driver before it (instance and pin), the load after it (instance and
# pin) and the place in um
proc find_detour_gates {margin limit} {
  set found {}
  set done [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 8 -unique_paths_to_endpoint \
    -slack_max $margin -sort_by_slack]
  foreach path $paths {
    # The path's pins as database terminals, ports left out
    set iterms {}
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "" || $db_pin eq "NULL" || [string match *dbBTerm* $db_pin]} continue
      lappend iterms $db_pin
    }
    set count [llength $iterms]
    for {set index 1} {$index < $count - 1} {incr index} {
      set input [lindex $iterms $index]
      set output [lindex $iterms [expr {$index + 1}]]
      if {![$input isInputSignal] || ![$output isOutputSignal]} continue
      set gate [$input getInst]
      if {[$output getInst] ne $gate || [detour_is_buffer $gate]} continue
      if {[[$gate getMaster] findMTerm SCD] ne "NULL"} continue
      if {[dict exists $done [$gate getName]]} continue
      # Back through buffers to the gate before
      set back [expr {$index - 1}]
      while {$back > 0 && [detour_is_buffer [[lindex $iterms $back] getInst]]} { incr back -2 }
      if {$back < 0} continue
      set source [lindex $iterms $back]
      if {![$source isOutputSignal]} continue
      # On through buffers to the gate after
      set ahead [expr {$index + 2}]
      while {$ahead < $count && [detour_is_buffer [[lindex $iterms $ahead] getInst]]} { incr ahead 2 }
      if {$ahead >= $count} continue
      set sink [lindex $iterms $ahead]
      if {![$sink isInputSignal]} continue
      set from [detour_xy $source]
      set to [detour_xy $sink]
      set detour [expr {[detour_distance $from [detour_xy $output]] + [detour_distance [detour_xy $output] $to] \
        - [detour_distance $from $to]}]
      if {$detour < $limit} continue
      set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
      # The gate's other inputs must be at hand at the middle
      set near 1
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $input || [$iterm getNet] eq "NULL"} continue
        set driver [detour_driver [$iterm getNet]]
        if {$driver eq "" || [detour_distance [detour_xy $driver] $middle] > $limit / 2.0} { set near 0 }
      }
      if {!$near} continue
      dict set done [$gate getName] 1
      lappend found [list [$gate getName] [[$input getMTerm] getName] \
        [[$source getInst] getName] [[$source getMTerm] getName] \
        [[$sink getInst] getName] [[$sink getMTerm] getName] \
        [format %.2f [lindex $middle 0]] [format %.2f [lindex $middle 1]]]
      puts [format "detour: %s (%s) is %.0f um off the way from %s/%s to %s/%s" [$gate getName] \
        [[$gate getMaster] getName] $detour [[$source getInst] getName] [[$source getMTerm] getName] \
        [[$sink getInst] getName] [[$sink getMTerm] getName]]
    }
  }
  return $found
}

# Buffers whose output drives nothing, and then their drivers
proc detour_remove_dangling {net} {
  set removed 0
  while {$net ne "" && $net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} break
    set driver [detour_driver $net]
    if {$driver eq "" || ![detour_is_buffer [$driver getInst]]} break
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# One copy: the gate's master at the place, its path input on the net of
# the driver before it, its other inputs on the gate's own nets, and its
# output on the load after it
proc eco_clone {gate_name input_pin source_name source_pin sink_name sink_pin x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate [$block findInst $gate_name]
  set source [[$block findInst $source_name] findITerm $source_pin]
  set sink [[$block findInst $sink_name] findITerm $sink_pin]
  set name detour_[incr ::detour_count]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $clone setPlacementStatus PLACED
  set output_pin ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { set output_pin [[$iterm getMTerm] getName] }
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $input_pin} {
      [$clone findITerm $pin] connect [$source getNet]
    } else {
      [$clone findITerm $pin] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_net]
  [$clone findITerm $output_pin] connect $net
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $net
  set removed [detour_remove_dangling $old_net]
  puts "detour: $name copies $gate_name at ($x, $y) for $sink_name/$sink_pin, $removed buffers removed"
}
