# ----------------------------------------------------------------------
# clear_channels.tcl              Legalise logic out of the cluster channels
# ----------------------------------------------------------------------
# Repair buffers of nets that cross the partition cluster are legalised
# into the 40 um channels, and their nets then have no route but the
# channels or the partitions. Hard blockages are put over both channels
# for one legalisation and taken off again, because the well taps stand
# in the channel rows and would fail the placement check under them.
set block [ord::get_db_block]

# Channels from the partition placements
set x_low {}
set x_high {}
set y_low {}
set y_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trg_quadrant"} continue
  set box [$inst getBBox]
  lappend x_low [$box xMin]
  lappend x_high [$box xMax]
  lappend y_low [$box yMin]
  lappend y_high [$box yMax]
}
set x_low [lsort -integer -unique $x_low]
set x_high [lsort -integer -unique $x_high]
set y_low [lsort -integer -unique $y_low]
set y_high [lsort -integer -unique $y_high]
set column_channel [list [lindex $x_high 0] [lindex $y_low 0] [lindex $x_low end] [lindex $y_high end]]
set row_channel [list [lindex $x_low 0] [lindex $y_high 0] [lindex $x_high end] [lindex $y_low end]]

# Clock buffers and inverters hold their places, except the cells that
# an ECO has just added or resized (::eco_cells), which must be
# legalised.
set free [expr {[info exists ::eco_cells] ? $::eco_cells : [dict create]}]
set held {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__clk* $master]} continue
  if {[dict exists $free [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}

# Legalisation with both channels blocked
set start [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set start [$inst getName] [$inst getLocation] }
}
set blockages {}
foreach channel [list $column_channel $row_channel] {
  lappend blockages [odb::dbBlockage_create $block {*}$channel]
}
detailed_placement -max_displacement {800 800}

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# A buffer that the blocked channels pushed more than 100 um goes back
# and is legalised with the channels open. Otherwise a repeater on a net
# through a channel lands beyond the cluster: one in the middle of the
# column channel was moved 700 um west (run t16).
set limit [expr {100 * [$block getDbUnitsPerMicron]}]
set returned [dict create]
dict for {name location} $start {
  set inst [$block findInst $name]
  if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lassign $location start_x start_y
  if {abs($x - $start_x) + abs($y - $start_y) > $limit} {
    $inst setLocation $start_x $start_y
    dict set returned $name 1
  }
}
if {[dict size $returned]} {
  set settled {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $returned [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend settled $inst
  }
  detailed_placement -max_displacement {800 800}
  foreach inst $settled {
    $inst setPlacementStatus PLACED
  }
}
puts "channels: [dict size $returned] cells legalised with the channels open"
foreach inst $held {
  $inst setPlacementStatus PLACED
}
