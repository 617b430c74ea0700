# ------------------------------------------------------------------
# route_pre.tcl                     trg_quadrant before global routing
# ------------------------------------------------------------------
source flow/trg_quadrant/legalise.tcl

# Less of met1 and met2 for the global router, so that the detailed
# router finds the pins with room to spare. At the stock 0.2 both
# layers were 46% used and detailed routing took 40 minutes.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
