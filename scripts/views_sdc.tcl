# ------------------------------------------------------------------
# views_sdc.tcl                     Mode SDC with undriven ports
# ------------------------------------------------------------------

# The top's SDC drives every input from a buf_4. A timing model counts
# that driver into each arc, and the chip's own driver of the pin would
# then be counted twice: for a clock port in every arc, for a data port
# in its setup and hold. OpenSTA cannot remove a driving cell, so no
# port gets one while the SDC is read, and the routed netlist that the
# views are checked against is timed the same way.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

read_sdc $::env(VIEW_SDC)

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
