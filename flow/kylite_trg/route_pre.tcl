# ----------------------------------------------------------------------
# route_pre.tcl                   Legalisation settings before routing
# ----------------------------------------------------------------------
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
