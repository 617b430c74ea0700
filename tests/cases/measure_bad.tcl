# ----------------------------------------------------------------------
# measure_bad.tcl                 Damage that the layout target checks must catch
# ----------------------------------------------------------------------
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One clock gate's test enable taken from scan_en
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect [[$block findBTerm scan_en] getNet]
    break
  }
}

if {[$block getName] eq "kylite_trg"} {

  # NE and SE moved 165.6 um east, into the vertical channel, which makes
  # the column channel 205 um and the vertical channel too narrow
  foreach name {u_quad_ne u_quad_se} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(165.6 * $dbu)}] $y
    $inst setPlacementStatus FIRM
  }

  # Notch narrowed to a quarter of the width
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set left [expr {[$die xMax] - [$die dx] / 4}]
      set bottom [$box yMin]
      odb::dbBlockage_destroy $blockage
      odb::dbBlockage_create $block $left $bottom [$die xMax] [$die yMax]
      break
    }
  }

} else {

  # 2,500 extra buf_16, which lift utilisation past 51% and the cell
  # count beyond its plan
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  for {set index 0} {$index < 2500} {incr index} {
    odb::dbInst_create $block $master "damage_buffer_$index"
  }
}

# A signal wire on met5, which carries power alone at both levels
set net [odb::dbNet_create $block damage_met5]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer met5] ROUTED
$encoder addPoint [expr {100 * $dbu}] [expr {300 * $dbu}]
$encoder addPoint [expr {200 * $dbu}] [expr {300 * $dbu}]
$encoder end

write_db $::env(MEASURE_BAD_ODB)
