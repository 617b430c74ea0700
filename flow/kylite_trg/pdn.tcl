# ----------------------------------------------------------------------
# pdn.tcl                         Top-level power grid
# ----------------------------------------------------------------------

# ======================================================================
# Supply connections
# ======================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}

# Partitions and SRAMs
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Standard-cell grid
# ======================================================================
# met4 straps run north, met5 straps east. met5 carries power alone.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ======================================================================
# Macro grids
# ======================================================================
# The partitions' and SRAMs' supplies are met4 straps and rings, which
# the top's met5 straps cross in R0, MX, MY and R180 alike.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells trg_quadrant \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
