# ------------------------------------------------------------------
# port_cells.tcl                    trg_quadrant port cells at pins
# ------------------------------------------------------------------
# A port's metal inside the partition joins the top's metal at the pin,
# and the top's antenna repair sees neither that metal nor where the
# port cell's diffusion joins it. Placement and the tree's repair left
# port buffers and hold cells up to 245 um from their pins, so each
# port cell is moved beside its pin and the port net stays a stub.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set stub_reach [expr {round(12.0 * $dbu)}]

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

set moved 0
set skipped {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    if {[llength $iterms] > 1} { lappend skipped [$bterm getName] }
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[$inst getPlacementStatus] ni {PLACED}} {
    lappend skipped [$bterm getName]
    continue
  }

  # Distance from the pin's centre to the cell's outline
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set dx [expr {max(0, [$box xMin] - $pin_x, $pin_x - [$box xMax])}]
  set dy [expr {max(0, [$box yMin] - $pin_y, $pin_y - [$box yMax])}]
  if {$dx + $dy <= $stub_reach} continue

  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [clamp [expr {$pin_x - $width / 2}] [$core xMin] [expr {[$core xMax] - $width}]]
  set y [clamp [expr {$pin_y - $height / 2}] [$core yMin] [expr {[$core yMax] - $height}]]
  $inst setLocation $x $y
  incr moved
}
puts "port_cells: $moved port cells moved to their pins"
if {[llength $skipped]} {
  puts "port_cells: [llength $skipped] ports left as they were: [lrange $skipped 0 9]"
}

source flow/trg_quadrant/legalise.tcl
detailed_placement
check_placement -verbose

# ---- Stubs after legalisation --------------------------------------
set longest 0.0
set far 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set dx [expr {max(0, [$box xMin] - $pin_x, $pin_x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $pin_y, $pin_y - [$box yMax])}]
    set distance [expr {double($dx + $dy) / $dbu}]
    set longest [expr {max($longest, $distance)}]
    if {$distance > 30.0} { incr far }
  }
}
puts [format "port_cells: longest stub %.1f um, %d port cells over 30 um" $longest $far]

source flow/trg_quadrant/route_pre.tcl
