# ----------------------------------------------------------------------
# touch_c7.tcl                    Clock edit for run c7's third touch-up
# ----------------------------------------------------------------------
# Read by eco_final.tcl through ECO_FINAL_EDITS, on the database of run
# c7's second touch-up only (run record top_route_18).
#
# The first touch-up's port balance hung the repeater clk_route_7, at
# the die's west edge, on the net of clkbuf_3_0_0_clk_top_net_regs, to
# bring the NW pixel registers below it 0.48 ns earlier. The 820 um of
# wire that this added to that net slowed its other branch, through
# clkbuf_4_0_0_clk_top_net_regs, by 0.38 ns at sign-off, and its port
# registers came up to 0.57 ns after the mean against the limit of
# 0.5 ns. clk_route_7 goes back below clkbuf_4_1_0_clk_top_net_regs,
# where it stood before.
eco_move clk_route_7 A clknet_4_1_0_clk_top_net_regs
