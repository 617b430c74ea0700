# ----------------------------------------------------------------------
# pin_drivers.tcl                 SRAM pin drivers against their pins
# ----------------------------------------------------------------------
# The shipped SRAM Liberty limits address and mask pins to 0.04 ns. An
# inverter of size 16 meets it at the slow corner only with a sharp input
# and a few um of wire, so every such driver is fixed next to its own pin
# before global placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clearance [expr {round(1.0 * $dbu)}]
set window    [expr {round(40.0 * $dbu)}]

# ======================================================================
# Free space by row
# ======================================================================
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Occupied intervals per row, keyed by the row's lower edge
array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc overlaps {lx ly ux uy boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$lx < $bx2 && $ux > $bx1 && $ly < $by2 && $uy > $by1} { return 1 }
  }
  return 0
}

# ======================================================================
# Drivers
# ======================================================================
set drivers {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
  set macro [$sram getBBox]
  set mx1 [expr {[$macro xMin] - $clearance}]
  set my1 [expr {[$macro yMin] - $clearance}]
  set mx2 [expr {[$macro xMax] + $clearance}]
  set my2 [expr {[$macro yMax] + $clearance}]

  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![string match "*inv_16" [[$driver getMaster] getName]]} continue

    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width  [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]

    # Nearest free site in a window round the pin, outside the macro and
    # every hard blockage
    set best ""
    set best_cost 0
    foreach row $rows {
      lassign $row rx1 ry1 rx2 ry2 orient site
      if {abs(($ry1 + $ry2) / 2 - $py) > $window} continue
      set start [expr {$rx1 + (max($rx1, $px - $window) - $rx1) / $site * $site}]
      for {set x $start} {$x + $width <= min($rx2, $px + $window)} {incr x $site} {
        set ux [expr {$x + $width}]
        set uy [expr {$ry1 + $height}]
        if {$x < $mx2 && $ux > $mx1 && $ry1 < $my2 && $uy > $my1} continue
        set cost [expr {abs($x + $width / 2 - $px) + abs($ry1 + $height / 2 - $py)}]
        if {$best ne "" && $cost >= $best_cost} continue
        if {[overlaps $x $ry1 $ux $uy $blocked]} continue
        set free 1
        if {[info exists taken($ry1)]} {
          foreach span $taken($ry1) {
            if {$x < [lindex $span 1] && $ux > [lindex $span 0]} { set free 0; break }
          }
        }
        if {!$free} continue
        set best [list $x $ry1 $orient]
        set best_cost $cost
      }
    }
    if {$best eq ""} { error "no free site for [$driver getName] near [$sram getName]/[[$iterm getMTerm] getName]" }

    lassign $best x y orient
    $driver setOrient $orient
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    lappend drivers $driver
    lappend taken($y) [list $x [expr {$x + $width}]]
  }
}

utl::info FLW 901 "Placed [llength $drivers] SRAM pin drivers against their pins."
