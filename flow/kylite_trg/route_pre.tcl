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


# Less of met1 and met2 for the global router. With the full tracks the
# first detailed route of run t14 began with 42,660 violations, nearly
# all shorts on met1 and met2, and still had 4,959 after seven passes.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.4
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
