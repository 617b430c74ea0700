# ------------------------------------------------------------------
# legalise.tcl                      trg_quadrant before each legalisation
# ------------------------------------------------------------------

# Port, repair and tree buffers join the supplies
global_connect

# A conb_1 that abuts o21ai_0 or and3_1 breaks npc.2, so tie cells
# keep one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
