# ----------------------------------------------------------------------
# floorplan_top_bad.tcl           Damage that check_floorplan_top must catch
# ----------------------------------------------------------------------
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One SRAM turned by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# SE partition moved 20 um east, which widens the NW to NE channel below it
set se [$block findInst u_quad_se]
lassign [$se getLocation] x y
$se setPlacementStatus PLACED
$se setLocation [expr {$x + 20 * $dbu}] $y

# A pixel pin on the north edge
place_pin -pin_name {pix_ne_data[0]} -layer met2 -location {400.0 2555.0} \
  -pin_size {0.28 2.0} -force_to_die_boundary

# A buffer in the notch
foreach inst [$block getInsts] {
  if {[string match "*buf*" [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {2000 * $dbu}] [expr {2000 * $dbu}]
    break
  }
}

# The met5 obstruction over the notch removed
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "met5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# One SRAM address driver moved 60 um from its pin
foreach inst [$block getInsts] {
  if {[string match "*addr0_drv*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 60 * $dbu}] $y
    break
  }
}

write_db $::env(CHECK_BAD_ODB)
