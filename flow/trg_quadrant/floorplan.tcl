# ------------------------------------------------------------------
# floorplan.tcl                     trg_quadrant pin order by edge
# ------------------------------------------------------------------
source flow/common/pins.tcl

set die    [[ord::get_db_block] getDieArea]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Edges are those of the NW placement (R0). Rows run west to east on
# north and south, south to north on east and west. Vertical pins are
# on met2, horizontal pins on met3.

# ---- North (outer): ingress, configuration, candidates -------------
set ingress [ports_in_order pix_valid pix_sof pix_abort pix_data*]
place_pin_row north met2 20 $ingress

set config [ports_in_order cfg_track_len* cfg_bg_shift* cfg_gain* cfg_offset*]
set length [pin_row_length north met2 [llength $config]]
place_pin_row north met2 [expr {($width - $length) / 2}] $config

set candidates [ports_in_order cand_done cand_track cand_hits* cand_list*]
set length [pin_row_length north met2 [llength $candidates]]
place_pin_row north met2 [expr {$width - 20 - $length}] $candidates

# ---- West (outer): state memory, reads to the north ----------------
set state [ports_in_order st_wr_en st_wr_addr* st_wr_data* \
  st_rd_en st_rd_addr* st_rd_data*]
set length [pin_row_length west met3 [llength $state]]
place_pin_row west met3 [expr {($height - $length) / 2}] $state

# ---- West, inner end: reset and test -------------------------------
set test [ports_in_order rst_n scan_en test_mode scan_in* scan_out*]
place_pin_row west met3 20 $test

# ---- Exchange edges (inner) ----------------------------------------
# Input bit k sits one track from output bit k, so that under MY, MX
# and R180 each output faces its partner's input with a one-track jog.
# A free track separates the pairs, for the vias of those jogs.
set horizontal [interleave \
  [ports_in_order xh_in_pix* xh_in_pers*] \
  [ports_in_order xh_out_pix* xh_out_pers*]]
set length [pin_row_length east met3 [llength $horizontal] 1 2 1]
place_pin_row east met3 [expr {($height - $length) / 2}] $horizontal 1 2 1

set vertical [interleave \
  [ports_in_order xv_in_pix* xv_in_pers*] \
  [ports_in_order xv_out_pix* xv_out_pers*]]
set length [pin_row_length south met2 [llength $vertical] 1 2 1]
place_pin_row south met2 [expr {($width - $length) / 2}] $vertical 1 2 1

# ---- South-east corner (inner): diagonal exchange and clock --------
# The four clock pins meet at the centre of the cluster, where the
# top's trunk ends.
set diagonal [interleave \
  [ports_in_order xd_in_pix* xd_in_pers*] \
  [ports_in_order xd_out_pix* xd_out_pers*]]
set length [pin_row_length south met2 [llength $diagonal] 1 2 1]
place_pin_row south met2 [expr {$width - 20 - $length}] $diagonal 1 2 1
place_pin_row south met2 [expr {$width - 10}] [ports_in_order clk]
