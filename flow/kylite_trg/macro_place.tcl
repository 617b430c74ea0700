# ----------------------------------------------------------------------
# macro_place.tcl                 Partitions, SRAM pairs and halos
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
lassign $::env(TOP_NOTCH) notch_lx notch_ly notch_ux notch_uy

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Round down to a multiple of the pitch, so that channels never widen
proc snap {value pitch} { return [expr {floor($value / $pitch + 1e-6) * $pitch}] }

# ======================================================================
# Partitions
# ======================================================================
# NW R0, NE MY, SW MX and SE R180 put every partition's south-east clock
# corner (R0) at the centre of the cluster. x steps by the met2 pitch and
# y by the met3 pitch, so that mirrored pins stay on their tracks.
set quad_master [[ord::get_db] findMaster trg_quadrant]
set quad_w [um [$quad_master getWidth]]
set quad_h [um [$quad_master getHeight]]
set cluster_lx [snap [expr {$core_lx + $::env(TOP_WEST_STRIP)}] 0.46]
set cluster_ly [snap [expr {$core_ly + $::env(TOP_SOUTH_STRIP)}] 0.68]
set inner_lx [snap [expr {$cluster_lx + $quad_w + $::env(TOP_CHANNEL)}] 0.46]
set inner_ly [snap [expr {$cluster_ly + $quad_h + $::env(TOP_CHANNEL)}] 0.68]

foreach {name x y orient} [list \
    u_quad_nw $cluster_lx $inner_ly   R0 \
    u_quad_ne $inner_lx   $inner_ly   MY \
    u_quad_sw $cluster_lx $cluster_ly MX \
    u_quad_se $inner_lx   $cluster_ly R180] {
  if {[$block findInst $name] eq "NULL"} { error "partition instance $name not found" }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set cluster_ux [expr {$inner_lx + $quad_w}]
set cluster_uy [expr {$inner_ly + $quad_h}]

# Plain channels: repeaters and the clock trunk only
create_blockage -soft -region [list [expr {$cluster_lx + $quad_w}] $cluster_ly $inner_lx $cluster_uy]
create_blockage -soft -region [list $cluster_lx [expr {$cluster_ly + $quad_h}] $cluster_ux $inner_ly]

# Pin-access halo: no rows in a band round the cluster's outer edges, so
# that no cell, tap or met1 rail stands where the wires to the partition
# pins (one on every met2 or met3 track, or every second) turn in. With
# cells up to the edges, run t14's detailed route kept about 5,000
# shorts on met1 and met2, all within 100 um of a partition edge and
# most at the outer corners (run record top_route_6).
proc cut_rows_in {lx ly ux uy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lx [expr {round($lx * $dbu)}]
  set ly [expr {round($ly * $dbu)}]
  set ux [expr {round($ux * $dbu)}]
  set uy [expr {round($uy * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ly || [$box yMin] >= $uy || [$box xMax] <= $lx || [$box xMin] >= $ux} continue
    lassign [$row getOrigin] row_x row_y
    set site    [$row getSite]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set count   [expr {([$box xMax] - $row_x) / $spacing}]
    # Sites that end at or before the band's west edge, and that start at
    # or after its east edge
    set west [expr {($lx - $row_x) / $spacing}]
    set east [expr {int(ceil(($ux - $row_x) / double($spacing)))}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west $spacing
    }
    if {$east < $count} {
      odb::dbRow_create $block ${name}_e $site [expr {$row_x + $east * $spacing}] $row_y $orient HORIZONTAL \
        [expr {$count - $east}] $spacing
    }
  }
}
set pin_halo $::env(TOP_PARTITION_HALO)
if {$pin_halo > 0} {
  cut_rows_in [expr {$cluster_lx - $pin_halo}] [expr {$cluster_ly - $pin_halo}] $cluster_lx [expr {$cluster_uy + $pin_halo}]
  cut_rows_in $cluster_ux [expr {$cluster_ly - $pin_halo}] [expr {$cluster_ux + $pin_halo}] [expr {$cluster_uy + $pin_halo}]
  cut_rows_in $cluster_lx [expr {$cluster_ly - $pin_halo}] $cluster_ux $cluster_ly
  cut_rows_in $cluster_lx $cluster_uy $cluster_ux [expr {$cluster_uy + $pin_halo}]
  puts [format "pin-access halo of %g um round the partition cluster" $pin_halo]
}

# ======================================================================
# SRAM pairs
# ======================================================================
# Each SRAM is assigned by tracing its read data to the partition pins
# that it feeds: the quadrant from the partition, the word half from the
# bit of st_rd_data (the first SRAM holds bits 31:0).
proc trace_read_data {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    if {[[$inst getMaster] getName] eq "trg_quadrant"} {
      if {[regexp {^st_rd_data\[(\d+)\]$} [[$sink getMTerm] getName] -> bit]} {
        return [list [$inst getName] $bit]
      }
      continue
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal]} continue
      set found [trace_read_data $out [expr {$depth - 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

set sram_w 0
set sram_h 0
array set sram_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
  set sram_w [um [$master getWidth]]
  set sram_h [um [$master getHeight]]
  set found {}
  foreach iterm [$inst getITerms] {
    if {[string match "dout1*" [[$iterm getMTerm] getName]]} {
      set found [trace_read_data $iterm 3]
      if {[llength $found]} break
    }
  }
  if {![llength $found]} { error "[$inst getName]: no path from dout1 to a partition's st_rd_data" }
  lassign $found quad bit
  set half [expr {$bit < 32 ? "low" : "high"}]
  if {[info exists sram_of($quad,$half)]} { error "[$inst getName] and $sram_of($quad,$half) both feed $quad $half" }
  set sram_of($quad,$half) [$inst getName]
}
foreach quad {u_quad_nw u_quad_ne u_quad_sw u_quad_se} {
  foreach half {low high} {
    if {![info exists sram_of($quad,$half)]} { error "no SRAM found for $quad $half" }
  }
}

# Two rows in each arm, with a register band on the dout1 (north) and
# din0 (south) edge of every macro. The north arm holds the NW pair below
# the SW pair, and the east arm the SE pair below the NE pair.
set band $::env(TOP_REGISTER_BAND)
set gap  $::env(TOP_SRAM_GAP)
set north_upper [snap [expr {$core_uy - $band - $sram_h}] 0.68]
set north_lower [snap [expr {$north_upper - 2 * $band - $sram_h}] 0.68]
set east_upper  [snap [expr {$notch_ly - $band - $sram_h}] 0.68]
set east_lower  [snap [expr {$east_upper - 2 * $band - $sram_h}] 0.68]
set north_x $cluster_lx

# The east arm stands against the core's east edge, so that a partition
# smaller than planned widens the vertical channel instead of the margin.
set east_x [snap [expr {$core_ux - $::env(TOP_EAST_MARGIN) - 2 * $sram_w - $gap}] 0.46]
if {$east_x - $cluster_ux < $::env(TOP_EAST_CHANNEL)} {
  error [format "vertical channel of %.2f um, below the planned %g um" [expr {$east_x - $cluster_ux}] $::env(TOP_EAST_CHANNEL)]
}

# The low half is R0 and the high half MY, so that both port-0 address
# edges face out and the port-1 address pins share the gap.
foreach {quad x y} [list \
    u_quad_nw $north_x $north_lower \
    u_quad_sw $north_x $north_upper \
    u_quad_se $east_x  $east_lower \
    u_quad_ne $east_x  $east_upper] {
  set high_x [snap [expr {$x + $sram_w + $gap}] 0.46]
  place_macro -macro_name $sram_of($quad,low)  -location [list $x $y]      -orientation R0 -exact
  place_macro -macro_name $sram_of($quad,high) -location [list $high_x $y] -orientation MY -exact
  foreach half {low high} { [$block findInst $sram_of($quad,$half)] setPlacementStatus FIRM }
  puts [format "SRAM pair of %s: %s R0 at (%.2f, %.2f), %s MY at (%.2f, %.2f)" $quad $sram_of($quad,low) $x $y $sram_of($quad,high) $high_x $y]

  # Halos on the address edges, and the gap between the pair, keep logic
  # off the pins and leave room for the drivers. Repeaters may still go
  # there, so the blockages are soft.
  set halo $::env(TOP_SRAM_HALO)
  set pair_ux [expr {$high_x + $sram_w}]
  set top [expr {$y + $sram_h}]
  create_blockage -soft -region [list [expr {$x - $halo}] $y $x $top]
  create_blockage -soft -region [list [expr {$x + $sram_w}] $y $high_x $top]
  create_blockage -soft -region [list $pair_ux $y [expr {$pair_ux + $halo}] $top]
}
