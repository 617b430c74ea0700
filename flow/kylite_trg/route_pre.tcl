# ----------------------------------------------------------------------
# route_pre.tcl                   Legalisation settings before routing
# ----------------------------------------------------------------------
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The router drops a clock net's non-default rule, two nets at a time,
# whenever it meets overflow, and starts its iterations again each time.
# The rules are taken off here, since the tree meets its slew without
# them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
