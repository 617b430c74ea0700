# ----------------------------------------------------------------------
# fill_post.tcl                   Metal fill out of the notch
# ----------------------------------------------------------------------
# The density fill covers the whole die rectangle, but the notch is
# kept free on every layer for the chip's own blocks.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(TOP_NOTCH) notch_lx notch_ly notch_ux notch_uy
set notch_lx [expr {round($notch_lx * $dbu)}]
set notch_ly [expr {round($notch_ly * $dbu)}]

set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[$rect xMax] > $notch_lx && [$rect yMax] > $notch_ly} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "fill: $removed shapes taken out of the notch"
if {[info exists ::env(RESULTS_DIR)]} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
