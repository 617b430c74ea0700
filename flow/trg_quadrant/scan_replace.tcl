# ------------------------------------------------------------------
# scan_replace.tcl                  trg_quadrant scan flops
# ------------------------------------------------------------------
source flow/common/scan.tcl

# Scan flops are in place from the first placement, so that their area
# and the scan enable net are placed with the logic
set count [scan_swap_flops scan_en]
puts "scan: $count flops replaced by scan flops"
