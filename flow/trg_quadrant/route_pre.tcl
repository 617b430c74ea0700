# ------------------------------------------------------------------
# route_pre.tcl                     trg_quadrant before global routing
# ------------------------------------------------------------------
source flow/trg_quadrant/legalise.tcl

# Less of met1 and met2 for the global router, so that the detailed
# router finds the pins with room to spare. At the stock 0.2 both
# layers were 46% used and detailed routing took 40 minutes. Beneath
# the north pin rows every other met2 track carries a pin's straight
# wire, and with 55% of met2 and 85% of met4 the gcells there lacked
# one vertical track (run q12), so met2 keeps 60% and met4 95%.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.40
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.05
