# ------------------------------------------------------------------
# pdn.tcl                           trg_quadrant power grid
# ------------------------------------------------------------------

# ---- Supply nets -------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Grid --------------------------------------------------------
# The partition stops at met4, so its straps are its supply pins and
# the top joins them from met5 wherever its own straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins met4

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 27.14 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
