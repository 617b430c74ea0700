# ----------------------------------------------------------------------
# scan_stitch.tcl                 Top segments of the eight scan chains
# ----------------------------------------------------------------------
source flow/common/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Chain ends
# ======================================================================
# Each scan_out port is reached from the partition chain that the RTL
# wires to it, perhaps through port buffers. The partition pin is moved
# to a net of its own, which starts the top segment, and the input of
# the buffer nearest to the port is kept for the segment's end.
proc chain_end {port} {
  set block [ord::get_db_block]
  set suffix [string map {[ _ ] {}} $port]
  set net [[$block findBTerm $port] getNet]
  set end_pin ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan: $port has no driver" }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "trg_quadrant"} break
    set end_pin [$inst findITerm A]
    if {$end_pin eq "NULL"} { error "scan: $port is driven by [$inst getName], which is no buffer" }
    set net [$end_pin getNet]
  }

  $driver disconnect
  if {$end_pin eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer_$suffix]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    set end_pin [$buffer findITerm A]
  } else {
    $end_pin disconnect
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
  set start [odb::dbNet_create $block scan_top_start_$suffix]
  $driver connect $start
  return [list $start $end_pin]
}

# Connect a pin to a net, also where the net is kept from buffering
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Scan input from the source net, and the next source from Q
proc link {inst source} {
  attach [$inst findITerm SCD] $source
  set next [[$inst findITerm Q] getNet]
  if {$next eq "NULL"} {
    set next [odb::dbNet_create [ord::get_db_block] "scan_net_[$inst getName]"]
    [$inst findITerm Q] connect $next
  }
  return $next
}

# ======================================================================
# Registers by domain
# ======================================================================
set domains [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend domains [flop_clock_name $inst] $inst
  }
}
puts "scan: domains [dict keys $domains]"
foreach domain [dict keys $domains] {
  if {$domain ni {clk/CLK pclk/CLK}} { error "scan: unexpected domain $domain" }
}

# A synchroniser's first stage is followed at once by its second, so
# that its output feeds that stage alone and no chain ends on it.
proc keep_stages_together {ordered} {
  set first_stages {}
  foreach inst $ordered {
    if {[string match *meta* [$inst getName]]} { lappend first_stages $inst }
  }
  foreach first $first_stages {
    # Timing-driven placement may have put a buffer between the stages
    set second ""
    set nets [list [[$first findITerm Q] getNet]]
    for {set level 0} {$level < 4 && $second eq "" && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $inst]} {
            set second $inst
          } elseif {[string match *__buf_* [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
    if {$second eq ""} { error "scan: no second stage after [$first getName]" }
    set ordered [lsearch -all -inline -not -exact $ordered $second]
    set ordered [linsert $ordered [expr {[lsearch -exact $ordered $first] + 1}] $second]
  }
  return $ordered
}

# North to south, so that every segment ends nearer the scan pins
proc north_first {insts} {
  set flipped {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend flipped [list $x [expr {-$y}] $inst]
  }
  set band [expr {round(30.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach item $flipped {
    lassign $item x y inst
    set row [expr {int(floor($y / double($band)))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_flops [keep_stages_together [north_first [dict get $domains clk/CLK]]]
set apb_flops  [keep_stages_together [north_first [dict get $domains pclk/CLK]]]

# ======================================================================
# Segments
# ======================================================================
# The clk registers are shared out in eight runs of the north-to-south
# order, and never split between a first stage and its second.
set chains 8
set size [expr {int(ceil([llength $core_flops] / double($chains)))}]
set segments {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set stop [expr {min($start + $size, [llength $core_flops]) - 1}]
  if {$chain == $chains - 1} { set stop [expr {[llength $core_flops] - 1}] }
  if {[string match *meta* [[lindex $core_flops $stop] getName]]} { incr stop }
  lappend segments [lrange $core_flops $start $stop]
  set start [expr {$stop + 1}]
}

# Chains 0 to 4 take the first five runs from the north, chain 7 the
# sixth, chain 5 (the second SW chain) the seventh and chain 6 the
# southern run. The pclk registers follow chain 5's run behind a lockup
# latch, because the APB domain has no scan port of its own.
set order {0 1 2 3 4 6 7 5}

set lengths {}
foreach chain {0 1 2 3 4 5 6 7} segment_index $order {
  set members [lindex $segments $segment_index]
  lassign [chain_end "scan_out\[$chain\]"] source end_pin

  foreach inst $members {
    set source [link $inst $source]
  }
  set length [llength $members]

  if {$chain == 5} {
    # The latch is open while clk is low, so a pclk edge that comes with
    # the clk edge still takes the previous bit.
    set last [lindex $members end]
    set lockup [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] scan_lockup_pclk]
    lassign [$last getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    attach [$lockup findITerm D] $source
    [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set source [odb::dbNet_create $block scan_net_lockup_pclk]
    [$lockup findITerm Q] connect $source
    foreach inst $apb_flops {
      set source [link $inst $source]
    }
    incr length [llength $apb_flops]
  }

  attach $end_pin $source
  lappend lengths $length
}
global_connect

# Scan inputs hung on the SRAM driver registers' Q go behind a tap buffer
source [file join [file dirname [info script]] sram_chains.tcl]
tap_sram_chains

puts "scan: top segments of $lengths registers, [llength $apb_flops] of them pclk behind scan_lockup_pclk"
