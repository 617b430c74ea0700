# ----------------------------------------------------------------------
# place_hooks.tcl                 Detailed placement settings
# ----------------------------------------------------------------------
# Repair buffers join the supplies by the rules that the grid stored.
global_connect

# conb_1 abutting some cells breaks the kit's npc.2 rule, so tie cells
# keep one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair buffers out of the partition channels
source [file join [file dirname [info script]] clear_channels.tcl]
