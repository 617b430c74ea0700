# ------------------------------------------------------------------
# clock_pre.tcl                     trg_quadrant before the clock tree
# ------------------------------------------------------------------
source flow/trg_quadrant/legalise.tcl

# The tree builder balances branches with this estimate. The router
# takes clock nets from met3 up, and the long branches end on met4.
set_wire_rc -clock -layer met4
