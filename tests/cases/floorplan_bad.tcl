# ------------------------------------------------------------------
# floorplan_bad.tcl                 Damage that check_floorplan must catch
# ------------------------------------------------------------------

# An exchange input moved to the outer north edge
place_pin -pin_name {xh_in_pix[3]} -layer met2 -location {300.38 669.12} \
  -pin_size {0.14 1.0} -force_to_die_boundary

# A vertical exchange output two tracks from its input
place_pin -pin_name {xv_out_pers[0]} -layer met2 -location {300.84 0.0} \
  -pin_size {0.14 1.0} -force_to_die_boundary

# A flow that routes signals on met5
set ::env(CHECK_MAX_LAYER) met5
