# ----------------------------------------------------------------------
# detours.tcl                     Gates cloned off detours of critical paths
# ----------------------------------------------------------------------
# Sourced by eco.tcl. A gate that serves loads on both sides of the die
# is placed by its heavier side, and a critical path through it to the
# other side makes the round trip: in run t18 the state address register
# u_regfile.state_addr[5] reached an inverter 1.5 mm west, beside the
# north SRAMs' address loads, and came back 1.5 mm east to the write
# strobes u_regfile.pmt_write, through 5 ns of repeaters, and missed
# setup by 0.295 ns (run record top_route_6). Timing repair sizes and
# buffers such a path but does not move the gate.
#
# For each setup path within the margin, each gate on it (not a buffer)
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

proc detour_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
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

proc clone_detour_gates {margin limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clones 0
  set removed 0
  set done [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  foreach path $paths {
    # The path's pins as database terminals, ports left out
    set iterms {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "" || $db_pin eq "NULL"} continue
      if {[string match *dbBTerm* $db_pin]} continue
      lappend iterms $db_pin
    }
    # Input and output terminal of each stage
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
      set here [detour_xy $output]
      set detour [expr {[detour_distance $from $here] + [detour_distance $here $to] - [detour_distance $from $to]}]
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
      set name detour_[incr ::detour_count]
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      $clone setLocation [expr {round([lindex $middle 0] * $dbu)}] [expr {round([lindex $middle 1] * $dbu)}]
      $clone setPlacementStatus PLACED
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$iterm eq $input} {
          [$clone findITerm $pin] connect [$source getNet]
        } else {
          [$clone findITerm $pin] connect [$iterm getNet]
        }
      }
      set out_net [odb::dbNet_create $block ${name}_net]
      [$clone findITerm [[$output getMTerm] getName]] connect $out_net
      set old_net [$sink getNet]
      $sink disconnect
      $sink connect $out_net
      incr removed [detour_remove_dangling $old_net]
      incr clones
      puts [format "detour: %s copies %s (%s) at (%.0f, %.0f), %.0f um off the way from %s to %s" $name \
        [$gate getName] [[$gate getMaster] getName] {*}$middle $detour \
        "[[$source getInst] getName]/[[$source getMTerm] getName]" "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    }
  }
  puts "detour: $clones gates copied, $removed buffers removed"
}
