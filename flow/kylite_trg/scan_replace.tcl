# ----------------------------------------------------------------------
# scan_replace.tcl                Scan flops of the top's own registers
# ----------------------------------------------------------------------
source flow/common/scan.tcl

# The SRAM address registers are kit cells behind do-not-touch nets, so
# each net is opened for the swap and closed again after it.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 0
  }
}

set count [scan_swap_flops scan_en]
puts "scan: $count flops replaced by scan flops"

foreach net $held {
  $net setDoNotTouch 1
}
