# ------------------------------------------------------------------
# cts.tcl                           trg_quadrant timing after the tree
# ------------------------------------------------------------------

# ---- Clock entry buffer ------------------------------------------
# The clk pin sits in the south-east corner, about 470 um from the
# tree's root. Driven straight from the pin, that wire took 0.53 ns
# with a 0.70 ns slew at the slow corner, so a clkbuf_16 beside the
# pin now drives it, and the pin sees one input.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_pin_net [$clock_port getNet]
set entry [odb::dbInst_create $block \
  [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_entry_clk]
set entry_net [odb::dbNet_create $block clk_entry]
$entry_net setSigType CLOCK
foreach iterm [$clock_pin_net getITerms] {
  $iterm disconnect
  $iterm connect $entry_net
}
[$entry findITerm A] connect $clock_pin_net
[$entry findITerm X] connect $entry_net

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
$entry setLocation [expr {[$pin_box xMin] - 5000}] [[$block getCoreArea] yMin]
$entry setPlacementStatus PLACED
global_connect

# ---- Wide clock leaves -------------------------------------------
source flow/trg_quadrant/clock_leaves.tcl

# ---- Budgets and repair ------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists, and only then
# is timing repaired.
set ::clock_tree_built 1
source $::env(QUADRANT_SDC)
estimate_parasitics -placement

repair_timing_helper

global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
