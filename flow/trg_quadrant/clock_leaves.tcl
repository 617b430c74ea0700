# ------------------------------------------------------------------
# clock_leaves.tcl                  trg_quadrant wide clock leaves split
# ------------------------------------------------------------------

# The registers behind a clock gate can lie all over the block (the line
# buffer's input and exchange registers sit at three edges), and the
# builder then leaves leaf nets whose registers spread over 250 um or
# more (width and height together), where the far ones see clock edges
# near 150 ps at the typical corner. Each such leaf gets a sibling buffer
# under the same parent, beside its far half, so that no register gains
# a buffer level. The builder's dummy loads stay where they are.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set widest [expr {round(250 * $dbu)}]
set sibling_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

set wide {}
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
      lappend sinks $iterm
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      set sinks {}
      break
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} continue
  if {![string match *clkbuf* [[$driver getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy > $widest} {
    lappend wide $net $driver $sinks [expr {$dx >= $dy ? 0 : 1}]
  }
}

set count 0
foreach {net driver sinks axis} $wide {
  # Sinks in order along the longer side, and the half away from the
  # driver moves
  lassign [$driver getLocation] driver_x driver_y
  set keyed {}
  foreach iterm $sinks {
    set place [[$iterm getInst] getLocation]
    lappend keyed [list [lindex $place $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low  [lrange $keyed 0 [expr {$half - 1}]]
  set high [lrange $keyed $half end]
  set middle [lindex $keyed $half 0]
  set far [expr {[lindex [list $driver_x $driver_y] $axis] < $middle ? $high : $low}]

  set name "[$driver getName]_far"
  set sibling [odb::dbInst_create $block $sibling_master $name]
  set far_net [odb::dbNet_create $block "[$net getName]_far"]
  $far_net setSigType CLOCK
  [$sibling findITerm A] connect [[$driver findITerm A] getNet]
  [$sibling findITerm X] connect $far_net
  set sum_x 0
  set sum_y 0
  foreach item $far {
    set iterm [lindex $item 1]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $far_net
  }
  $sibling setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $sibling setPlacementStatus PLACED
  incr count
}
global_connect
puts "clock leaves: $count split"
