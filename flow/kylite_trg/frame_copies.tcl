# ----------------------------------------------------------------------
# frame_copies.tcl                Frame-control copies beside their partitions
# ----------------------------------------------------------------------
# Sourced after global placement, ahead of the scan stitch.
#
# Each of the ingress's four frame-control copies (u_ingress.g_frame[q])
# registers the frame controls of all four pixel streams, whose pins
# stand on the west edge in two groups 1.4 mm apart, and drives one
# partition's pix_valid, pix_sof and pix_abort. The top's timing sees
# the partition's own setup at those pins, not its budget (specification,
# section 7.4), so the placer leaves a copy wherever its other nets pull
# it: in run t24 the NW copy's input registers stood in the south strip
# and its state registers 1.5 mm east, beside the status logic, and the
# NW pix_valid came 8.45 ns after the clock against a budget of 7.00 ns
# (run record top_route_9).
#
# Here each copy, its registers and the logic that only it uses, moves
# into an exclusive fence beside its partition's frame-control pins,
# just outside the band round the cluster, of 2.5 times its cells' area,
# spread evenly; the detailed placement moves every other cell out of
# the fence. Its input registers then take the long way from the west
# pins, where the input budget leaves about 6.5 ns; the partition's pins
# are reached within a few gates. Cells that more than one copy uses
# (the port drivers) stay where the placer put them. Moved without a
# fence and packed (run t25), the copies stood at about 1.5 times the
# density round them, and the first ECO's detailed route kept 420
# violations there after 11 passes. As a fence before global placement,
# the placer stopped at its first step (GPL-0304, run t27). The fences
# are taken off ahead of the clock tree (fences_off.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc frame_is_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} { return 1 }
  if {[string match *conb* [$master getName]]} { return 1 }
  return 0
}

# Instances in the fan-in of the given nets, back to registers and ports
proc frame_cone {nets} {
  set cone [dict create]
  set seen [dict create]
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[frame_is_stop $inst]} continue
      if {[dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
      }
    }
  }
  return $cone
}

proc frame_find_cells {partitions} {
  set block [ord::get_db_block]
  set frame_cells [dict create]
  set frame_users [dict create]
  foreach {copy partition} $partitions {
    set part [$block findInst $partition]
    if {$part eq "NULL"} { error "frame_copies: no partition $partition" }
    # The copy's registers, by name
    set registers {}
    foreach inst [$block getInsts] {
      if {[string first "u_ingress.g_frame\\\[$copy\\\]." [$inst getName]] == 0} { lappend registers $inst }
    }
    if {[llength $registers] < 20} {
      error "frame_copies: copy $copy has [llength $registers] registers"
    }
    # Its logic: the fan-in of the partition's frame-control pins and of
    # its registers' data and enable pins
    set seeds {}
    foreach pin {pix_valid pix_sof pix_abort} {
      set iterm [$part findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "frame_copies: $partition/$pin is open" }
      lappend seeds [$iterm getNet]
    }
    foreach inst $registers {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B SET_B}} continue
        lappend seeds [$iterm getNet]
      }
    }
    set cone [frame_cone $seeds]
    dict for {name inst} $cone { dict lappend frame_users $name $copy }
    dict set frame_cells $copy [list $registers $cone]
  }
  # Each copy's own cells: its registers and the logic of no other copy
  set own [dict create]
  foreach {copy partition} $partitions {
    lassign [dict get $frame_cells $copy] registers cone
    set cells $registers
    dict for {name inst} $cone {
      if {[llength [lsort -unique [dict get $frame_users $name]]] == 1} { lappend cells $inst }
    }
    dict set own $copy [list $registers $cells]
  }
  return $own
}

set frame_partitions {0 u_quad_nw 1 u_quad_ne 2 u_quad_sw 3 u_quad_se}
# Buffers that timing-driven placement put on the copy's own long nets
# would stand in series at the new place: they are taken out first.
set frame_buffers {}
dict for {copy entry} [frame_find_cells $frame_partitions] {
  foreach inst [lindex $entry 1] {
    if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]] && [string match place* [$inst getName]]} {
      lappend frame_buffers [$inst getName]
    }
  }
}
if {[llength $frame_buffers]} {
  puts "frame_copies: [llength $frame_buffers] placement buffers taken out of the copies' own nets"
  remove_buffers {*}$frame_buffers
}
set frame_own [frame_find_cells $frame_partitions]

set core [$block getCoreArea]
set row [expr {round(2.72 * $dbu)}]
set halo [expr {round(($::env(TOP_PARTITION_HALO) + 4) * $dbu)}]
foreach {copy partition} $frame_partitions {
  lassign [dict get $frame_own $copy] registers cells
  # Target: beside the pins, outside the partition's halo
  set part [$block findInst $partition]
  set box [$part getBBox]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin {pix_valid pix_sof pix_abort} {
    lassign [[$part findITerm $pin] getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pin_x [expr {$sum_x / 3.0}]
  set pin_y [expr {$sum_y / 3.0}]
  # A fence of 2.5 times the cells' area, twice as wide as high, on
  # whole rows, centred on the pins
  set area 0.0
  set length 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    incr length [$master getWidth]
  }
  set width [expr {round(sqrt(5.0 * $area))}]
  set rows [expr {int(ceil(2.5 * $area / $width / $row))}]
  set x0 [expr {round($pin_x - $width / 2.0)}]
  set x1 [expr {$x0 + $width}]
  if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
    set y0 [expr {[$core yMin] + int(ceil(([$box yMax] + $halo - [$core yMin]) / double($row))) * $row}]
    set y1 [expr {$y0 + $rows * $row}]
  } else {
    set y1 [expr {[$core yMin] + int(floor(([$box yMin] - $halo - [$core yMin]) / double($row))) * $row}]
    set y0 [expr {$y1 - $rows * $row}]
  }
  set region [odb::dbRegion_create $block frame_copy_$copy]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region frame_copy_$copy]
  # The cells are spread evenly along the fence's rows, each followed
  # by its share of the free length
  set pitch [expr {double($rows) * $width / $length}]
  set x $x0
  set y $y0
  foreach inst $cells {
    $group addInst $inst
    set w [[$inst getMaster] getWidth]
    if {$x + $w > $x1} {
      set x $x0
      set y [expr {min($y + $row, $y1 - $row)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + round($w * $pitch)}]
  }
  puts [format "frame_copies: copy %d, %d registers and %d cells of logic fenced beside %s's pins in (%.1f, %.1f) - (%.1f, %.1f)" \
    $copy [llength $registers] [expr {[llength $cells] - [llength $registers]}] $partition \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
