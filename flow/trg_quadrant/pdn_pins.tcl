# ------------------------------------------------------------------
# pdn_pins.tcl                      trg_quadrant supply pins on met4
# ------------------------------------------------------------------

# With the core flush to the die, pdngen also makes pins of the met1
# rail ends. The top joins the partition on its met4 straps alone, so
# each supply pin is made again from its met4 shapes, and the rail
# ends stay plain wires.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set straps {}
  foreach pin [$bterm getBPins] {
    set status [$pin getPlacementStatus]
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $pin {*}$strap
  }
  $pin setPlacementStatus $status
}
