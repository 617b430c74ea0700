# ----------------------------------------------------------------------
# eco_procs.tcl                   Netlist edits shared by the ECO stages
# ----------------------------------------------------------------------
# Sourced by eco_clock.tcl, eco.tcl and eco_final.tcl.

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
proc eco_detailed_route {label log} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    puts "eco: detailed route, $label, try $try"
    set start [expr {[file exists $log] ? [file size $log] : 0}]
    if {![catch {detailed_route {*}$::eco_route_args} message]} break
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
