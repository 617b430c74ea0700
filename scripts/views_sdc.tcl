# ------------------------------------------------------------------
# views_sdc.tcl                     Mode SDC with undriven clock ports
# ------------------------------------------------------------------

# The top's SDC drives every input from a buf_4, the clock ports too. A
# timing model would count that driver into each arc, and the chip's own
# clock buffer would then be counted twice. OpenSTA cannot remove a
# driving cell, so the clock ports are left out while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set data_ports {}
  foreach port [all_inputs -no_clocks] {
    dict set data_ports [get_full_name $port] 1
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[dict exists $data_ports [get_full_name $port]]} {
      lappend kept $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

read_sdc $::env(VIEW_SDC)

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
