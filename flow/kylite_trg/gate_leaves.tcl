# ----------------------------------------------------------------------
# gate_leaves.tcl                 Small gated trees taken down to one net
# ----------------------------------------------------------------------
# The builder has only clkbuf_16 and splits any net of more than 15
# sinks, so each photomultiplier clock gate of 16 registers gets a root
# and two level buffers, with dummy loads beside them. The ten gates of
# one configuration bank stand together, and in run c4 their 30 buffers
# raised the cell fill of the south-east bank's 50 um tile from 66% to
# 84% at the tree stage, where every later route stalled. A gate drives
# its registers directly where the tree below it holds no more than
# TOP_GATE_LEAVES registers, through one TOP_GATE_LEAF_CELL at their
# centre. Driven by the gate itself, on one net spread over up to 210
# um, their clock pins came to 184 ps of slew at tt against the limit of
# 150 ps (run c5, run record top_route_16). The balance that follows
# puts the delay that the tree gave back ahead of the gate.
proc gate_subtree {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match clkbuf_* $name] || [string match clkload* $name]} {
        lappend buffers $inst
        set output ""
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set output [$out getNet] }
        }
        if {$output ne ""} { lappend pending $output }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc collapse_gate_trees {limit cell} {
  set block [ord::get_db_block]
  set collapsed 0
  set removed 0
  foreach gate [$block getInsts] {
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    lassign [gate_subtree $gclk] buffers sinks
    if {![llength $buffers] || [llength $sinks] > $limit} continue
    foreach iterm $sinks {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match CLK* [[$iterm getMTerm] getName]]} {
        error "gate_leaves: [$gate getName] tree reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    # The leaf buffer, made in the database, since the resizer's
    # insert_buffer stops on edits made after the last estimate (EST-0104)
    set name clk_pmt_leaf_$collapsed
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $leaf_net
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $leaf setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $gclk
    [$leaf findITerm X] connect $leaf_net
    foreach inst $buffers {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $gclk && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
      incr removed
    }
    incr collapsed
  }
  puts "gate_leaves: $collapsed gated trees of up to $limit registers taken down to one $cell each, $removed buffers removed"
}
