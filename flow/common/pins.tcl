# ------------------------------------------------------------------
# pins.tcl                          Pin rows on routing tracks
# ------------------------------------------------------------------

# Bits of every pattern, in pattern order and then in bit order
proc ports_in_order {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Bit k of the first list beside bit k of the second
proc interleave {first second} {
  if {[llength $first] != [llength $second]} {
    error "pins: [llength $first] and [llength $second] bits cannot pair"
  }
  set names {}
  foreach a $first b $second {
    lappend names $a $b
  }
  return $names
}

# Track coordinates of a layer along an edge, in database units
proc edge_tracks {edge layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Places names on the tracks of one edge, from start_um upwards along
# x (north, south) or y (east, west), step tracks apart, with gap
# extra tracks after every group of names.
proc place_pin_row {edge layer_name start_um names {step 2} {group 1} {gap 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(1.0, 2.0 * [$layer getArea] / $width)}]

  set tracks [edge_tracks $edge $layer_name]
  set start [expr {round($start_um * $dbu)}]
  set index 0
  while {$index < [llength $tracks] && [lindex $tracks $index] < $start} {
    incr index
  }

  set count 0
  foreach name $names {
    if {$index >= [llength $tracks]} {
      error "pins: $edge edge has no track left for $name"
    }
    set along [expr {[lindex $tracks $index] / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    if {$edge in {north south}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr count
    incr index $step
    if {$count % $group == 0} {
      incr index $gap
    }
  }
  return [expr {[lindex $tracks $index] / double($dbu)}]
}

# Length of a row in microns, for centring it on an edge
proc pin_row_length {edge layer_name count {step 2} {group 1} {gap 0}} {
  set tracks [edge_tracks $edge $layer_name]
  set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set slots [expr {$count * $step + ($count / $group) * $gap}]
  return [expr {$slots * $pitch}]
}
