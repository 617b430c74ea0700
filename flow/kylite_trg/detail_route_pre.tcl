# ----------------------------------------------------------------------
# detail_route_pre.tcl            Settings before detailed routing
# ----------------------------------------------------------------------
# The SRAM driver chains were kept from buffering by dont-touch nets.
# Nothing is buffered after global routing, and the antenna repair must be
# free to put a diode on them, so the marks come off here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
