# ----------------------------------------------------------------------
# floorplan.tcl                   L outline, notch and top-level pins
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# ======================================================================
# Notch
# ======================================================================
# The die is a rectangle to the flow, so the north-east notch becomes a
# hard placement blockage and an obstruction on every routing layer.
lassign $::env(TOP_NOTCH) notch_lx notch_ly notch_ux notch_uy
create_blockage -region [list $notch_lx $notch_ly $notch_ux $notch_uy]
foreach layer {li1 met1 met2 met3 met4 met5} {
  create_obstruction -region [list $notch_lx $notch_ly $notch_ux $notch_uy] -layer $layer
}

# Rows that reach into the notch end at its west edge, so that no tap or
# rail is put there.
set notch_x [expr {round($notch_lx * $dbu)}]
set notch_y1 [expr {round($notch_ly * $dbu)}]
set notch_y2 [expr {round($notch_uy * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y1 || [$box yMin] >= $notch_y2 || [$box xMax] <= $notch_x} continue
  lassign [$row getOrigin] row_x row_y
  set site    [$row getSite]
  set name    [$row getName]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {($notch_x - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

# ======================================================================
# SRAM pin drivers
# ======================================================================
# Each address pin has its own register, inv_16 and clkinv_16 in the RTL,
# and each mask pin a clkinv_16. The nets between them and the pin are
# kept from buffering here, and the cells are placed against the pin
# after the power grid.
source [file join [file dirname [info script]] sram_chains.tcl]
hold_sram_chains 1

# ======================================================================
# Pins
# ======================================================================
# Lay the named ports out in order along one edge, from one coordinate to
# another, each on the nearest track. West-edge pins sit on met3 and
# south-edge pins on met2.
proc place_pin_span {patterns edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [expr {$edge eq "west" ? "met3" : "met2"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $found]
  }
  set step [expr {[llength $names] > 1 ? ($to - $from) / double([llength $names] - 1) : 0}]
  set position $from
  foreach name $names {
    set track [expr {($origin + round(($position * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}]
    # A pin is centred on its location, which stands 1 um inside the edge
    # so that the whole shape lies within the die.
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer met3 -location [list 1.0 $track] -pin_size {2.0 0.3}
    } else {
      place_pin -pin_name $name -layer met2 -location [list $track 1.0] -pin_size {0.28 2.0}
    }
    set position [expr {$position + $step}]
  }
}

set quad_w [expr {[[[ord::get_db] findMaster trg_quadrant] getWidth] / double($dbu)}]
set quad_h [expr {[[[ord::get_db] findMaster trg_quadrant] getHeight] / double($dbu)}]
set sram_w [expr {[[[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8] getWidth] / double($dbu)}]
set cluster_lx [expr {$core_lx + $::env(TOP_WEST_STRIP)}]
set cluster_ly [expr {$core_ly + $::env(TOP_SOUTH_STRIP)}]
set cluster_ux [expr {$cluster_lx + 2 * $quad_w + $::env(TOP_CHANNEL)}]
set cluster_uy [expr {$cluster_ly + 2 * $quad_h + $::env(TOP_CHANNEL)}]
set east_lx [expr {$core_ux - $::env(TOP_EAST_MARGIN) - 2 * $sram_w - $::env(TOP_SRAM_GAP)}]

# Ingress on the west edge, level with the strips that lead to each
# partition's pixel pins: SW and SE below the cluster, NW and NE above it
place_pin_span {pix_se_valid pix_se_sof pix_se_data*} west [expr {$core_ly + 8}] [expr {$core_ly + 64}]
place_pin_span {pix_sw_valid pix_sw_sof pix_sw_data*} west [expr {$core_ly + 72}] [expr {$core_ly + 128}]
place_pin_span {pix_nw_valid pix_nw_sof pix_nw_data*} west [expr {$cluster_uy + 4}] [expr {$cluster_uy + 44}]
place_pin_span {pix_ne_valid pix_ne_sof pix_ne_data*} west [expr {$cluster_uy + 50}] [expr {$cluster_uy + 90}]

# Test pins below the west half of the cluster
place_pin_span {scan_en test_mode scan_in* scan_out*} south [expr {$cluster_lx + 40}] [expr {$cluster_lx + 240}]

# clk below the vertical channel, which carries the trunk to the
# cluster centre, with its reset beside it
set trunk_x [expr {($cluster_ux + $east_lx) / 2.0}]
place_pin_span {clk} south $trunk_x $trunk_x
place_pin_span {rst_n} south [expr {$trunk_x - 12}] [expr {$trunk_x - 12}]

# Trigger word and APB below the east arm, next to the final merge and
# the register file
place_pin_span {trig_valid trig_word*} south [expr {$east_lx + 40}] [expr {$east_lx + 300}]
place_pin_span {pclk presetn} south [expr {$east_lx + 360}] [expr {$east_lx + 372}]
place_pin_span {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pready apb_pslverr apb_prdata*} \
  south [expr {$east_lx + 400}] [expr {$east_lx + 960}]
