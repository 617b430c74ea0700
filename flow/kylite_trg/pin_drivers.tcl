# ----------------------------------------------------------------------
# pin_drivers.tcl                 SRAM pin drivers against their pins
# ----------------------------------------------------------------------
# The shipped SRAM Liberty limits address and mask pins to 0.04 ns. A
# clkinv_16 meets it at the slow corner only with a sharp input and a few
# um of wire, so each address pin has its own register, inv_16 and
# clkinv_16, fixed as a group next to the pin before global placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clearance [expr {round(1.0 * $dbu)}]
set ::window  [expr {round(40.0 * $dbu)}]

# ======================================================================
# Free space by row
# ======================================================================
# The flow sources this file inside a procedure, so the tables that
# place_near reads are global.
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

# Macros with their clearance, and hard blockages
set ::blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Occupied intervals per row, keyed by the row's lower edge
array set ::taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend ::taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc overlaps {lx ly ux uy boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$lx < $bx2 && $ux > $bx1 && $ly < $by2 && $uy > $by1} { return 1 }
  }
  return 0
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fix an instance in the free site nearest to a point, outside every macro
# and hard blockage
proc place_near {inst px py} {
  global rows blocked taken window
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set best_cost 0
  foreach row $rows {
    lassign $row rx1 ry1 rx2 ry2 orient site
    if {abs(($ry1 + $ry2) / 2 - $py) > $window} continue
    set start [expr {$rx1 + (max($rx1, $px - $window) - $rx1) / $site * $site}]
    for {set x $start} {$x + $width <= min($rx2, $px + $window)} {incr x $site} {
      set ux [expr {$x + $width}]
      set uy [expr {$ry1 + $height}]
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
  if {$best eq ""} { error "no free site for [$inst getName] within reach" }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken($y) [list $x [expr {$x + $width}]]
}

# The cell that drives an input pin's net, or an empty string
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return $candidate }
  }
  return ""
}

# ======================================================================
# Driver chains
# ======================================================================
# Every chain is traced first, from the SRAM pin back through its
# clkinv_16 and inv_16 to the register.
set finals {}
set inverters {}
set registers {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal]} continue
    set final [driver_of $iterm]
    if {$final eq "" || ![string match "*inv_16" [[[$final getInst] getMaster] getName]]} continue
    lappend finals [list [$final getInst] $iterm]

    set inverter [driver_of [[$final getInst] findITerm A]]
    if {$inverter eq "" || ![string match "*__inv_16" [[[$inverter getInst] getMaster] getName]]} continue
    lappend inverters [list [$inverter getInst] [[$final getInst] findITerm A]]

    set register [driver_of [[$inverter getInst] findITerm A]]
    if {$register eq "" || ![string match "*__*dfxtp_*" [[[$register getInst] getMaster] getName]]} continue
    lappend registers [list [$register getInst] [[$inverter getInst] findITerm A]]
  }
}

# ======================================================================
# Placement
# ======================================================================
# All final inverters go first, so that where pins stand 0.68 um apart
# they take the rows nearest the macro, and each inverter and register
# then goes next to the cell that it drives.
foreach group [list $finals $inverters $registers] {
  foreach pair $group {
    lassign $pair inst target
    place_near $inst {*}[centre $target]
  }
}

utl::info FLW 901 "Placed [llength $finals] SRAM pin drivers, [llength $inverters] inverters and [llength $registers] registers against their pins."
